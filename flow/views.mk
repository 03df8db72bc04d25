# Hand-off views of the routed block (make views, VIEWS_RESULTS= and VIEWS_DIR= for other folders)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_RESULTS ?= build/flow/results/asap7/lobatse_tr/eco
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
# Another top module only for a stand-in database
VIEWS_TOP ?= lobatse_tr

VIEW = $(VIEWS_DIR)/$(VIEWS_TOP)
VIEWS = $(addprefix $(VIEW),.gds .lef .v .pg.v .spef _slow.lib _fast.lib .func.sdc .shift.sdc)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF = $(VIEW).spef
VIEWS_FUNC_SDC = $(PROJECT_ROOT)/constraints/lobatse_tr.func.sdc
VIEWS_SHIFT_SDC = $(PROJECT_ROOT)/constraints/lobatse_tr.shift.sdc
VIEWS_SDC = $(PROJECT_ROOT)/constraints/lobatse_tr.views.sdc
VIEWS_ARRIVAL_TCL = /opt/signoff/sdc.tcl
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_SUPPLY_LAYER ?= M9
VIEWS_OBS_LAYERS ?= M1 M2 M3 M4 M5 M6 M7

# Libraries of each corner and the platform LEF files, as the flow sets them
flow_setting = $(or $(filter-out $(1):,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(abspath $(VIEWS_DIR))/orfs print-$(1))), \
  $(error views: the flow gives no $(1)))
libraries_slow = $(call flow_setting,SLOW_LIB_FILES)
libraries_fast = $(call flow_setting,FAST_LIB_FILES)
platform_lefs = $(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)

# One OpenROAD session: $(1) environment, $(2) script, $(3) pattern that the view must contain.
# Each view is written beside its final name and moved there once it is checked, so
# that a failed session never leaves a view that make takes as up to date.
define views_session
	@echo "views: $(notdir $@)"
	@start=$$(date +%s); cd $(VIEWS_DIR)/logs && $(1) OUT=$(abspath $@).partial \
	  openroad -exit -no_init -threads $(VIEWS_THREADS) $(PROJECT_ROOT)/flow/views_$(2).tcl \
	  > $(notdir $@).log 2>&1 || { tail -n 20 $(notdir $@).log; \
	  echo "views: $(notdir $@) failed, see $(VIEWS_DIR)/logs/$(notdir $@).log" >&2; exit 1; }; \
	  echo "views: $(notdir $@) took $$(( $$(date +%s) - start )) s"
	@test -s $@.partial || { tail -n 5 $(VIEWS_DIR)/logs/$(notdir $@).log; \
	  echo "views: $(notdir $@) was not written or is empty" >&2; exit 1; }
	@grep -q -m 1 -e '$(3)' $@.partial || { echo "views: $(notdir $@) has no '$(3)'" >&2; exit 1; }
	@mv -f $@.partial $@
endef

.PHONY: views views-check
views: $(VIEWS) views-check $(VIEW).notes.txt
	@ls -l $(VIEWS) $(VIEW).notes.txt

$(VIEWS_DIR)/logs:
	mkdir -p $@

$(VIEW).gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_DIR)/logs
	@echo "views: $(notdir $@)"
	@test -s $< || { echo "views: $< is empty" >&2; exit 1; }
	@cp $< $@.partial && cmp -s $< $@.partial || { echo "views: copying $< failed" >&2; exit 1; }
	@mv -f $@.partial $@

$(VIEW).lef: $(VIEWS_ODB) $(PROJECT_ROOT)/flow/views_lef.tcl | $(VIEWS_DIR)/logs
	$(call views_session,ODB=$(abspath $<) SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) \
	  OBS_LAYERS='$(VIEWS_OBS_LAYERS)',lef,^MACRO $(VIEWS_TOP))

$(VIEW).v: $(VIEWS_ODB) $(PROJECT_ROOT)/flow/views_netlist.tcl | $(VIEWS_DIR)/logs
	$(call views_session,ODB=$(abspath $<) POWER_PINS=0,netlist,^module $(VIEWS_TOP))

$(VIEW).pg.v: $(VIEWS_ODB) $(PROJECT_ROOT)/flow/views_netlist.tcl | $(VIEWS_DIR)/logs
	$(call views_session,ODB=$(abspath $<) POWER_PINS=1,netlist,^module $(VIEWS_TOP))

# The platform's rules have a single corner, so both timing views read one SPEF
$(VIEWS_SPEF): $(VIEWS_ODB) $(VIEWS_RCX_RULES) $(PROJECT_ROOT)/flow/views_spef.tcl | $(VIEWS_DIR)/logs
	$(call views_session,ODB=$(abspath $<) RCX_RULES=$(VIEWS_RCX_RULES),spef,^\*D_NET)

# Each corner in a session of its own. With both corners loaded, the fast view
# took the slow corner's clock-to-output and would hide hold misses at the top.
$(VIEW)_slow.lib $(VIEW)_fast.lib: $(VIEW)_%.lib: \
  $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_FUNC_SDC) $(VIEWS_ARRIVAL_TCL) \
  $(PROJECT_ROOT)/flow/views_liberty.tcl | $(VIEWS_DIR)/logs
	$(call views_session,ODB=$(abspath $<) SPEF=$(abspath $(VIEWS_SPEF)) CORNER=$* \
	  TOP=$(VIEWS_TOP) LIB_FILES='$(libraries_$*)' VIEWS_SDC=$(VIEWS_SDC),liberty,timing_type : rising_edge)

# Constraints of each mode, with the port budgets resolved on the routed clock tree
views_mode_sdc = $(call views_session,ODB=$(abspath $(VIEWS_ODB)) SPEF=$(abspath $(VIEWS_SPEF)) \
  SLOW_LIB_FILES='$(libraries_slow)' FAST_LIB_FILES='$(libraries_fast)' MODE_SDC=$(1),sdc,^create_clock)

$(VIEW).func.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_FUNC_SDC) $(VIEWS_ARRIVAL_TCL) \
  $(PROJECT_ROOT)/flow/views_sdc.tcl | $(VIEWS_DIR)/logs
	$(call views_mode_sdc,$(VIEWS_FUNC_SDC))

$(VIEW).shift.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SHIFT_SDC) $(VIEWS_ARRIVAL_TCL) \
  $(PROJECT_ROOT)/flow/views_sdc.tcl | $(VIEWS_DIR)/logs
	$(call views_mode_sdc,$(VIEWS_SHIFT_SDC))

# Read-back checks, as the chip reads each view. Each one leaves its log and
# report in checks and a stamp once it passes.
VIEWS_CHECKS = $(addprefix $(VIEWS_DIR)/checks/,gds.ok block.ok pg.ok func.ok shift.ok arcs.ok sram.ok)
VIEWS_CLOCKS ?= clk 889 s_axi_aclk 1778
VIEWS_SRAMS ?= fakeregfile_64x64 fakeregfile_128x64
VIEWS_ARCS_SAMPLE ?= 120
VIEWS_ARCS_TOLERANCE ?= 2

define views_check
	@echo "views-check: $(basename $(notdir $@))"
	@start=$$(date +%s); cd $(VIEWS_DIR)/checks && $(1) > $(basename $(notdir $@)).log 2>&1 || { \
	  grep -A 12 -e '^Error' -e '^ERROR' $(basename $(notdir $@)).log | head -n 20; \
	  echo "views-check: $(basename $(notdir $@)) failed, see $(VIEWS_DIR)/checks/$(basename $(notdir $@)).log" >&2; \
	  exit 1; }; echo "views-check: $(basename $(notdir $@)) passed in $$(( $$(date +%s) - start )) s"
	@touch $@
endef
views_openroad = openroad -exit -no_init -threads $(VIEWS_THREADS) $(PROJECT_ROOT)/flow/views_$(1).tcl

views-check: $(VIEWS_CHECKS)

$(VIEWS_DIR)/checks:
	mkdir -p $@

$(VIEWS_DIR)/checks/gds.ok: $(VIEW).gds $(VIEW).lef $(PROJECT_ROOT)/flow/views_gds.py | $(VIEWS_DIR)/checks
	$(call views_check,klayout -b -r $(PROJECT_ROOT)/flow/views_gds.py -rd gds=$(abspath $(VIEW).gds) \
	  -rd lef=$(abspath $(VIEW).lef) -rd top=$(VIEWS_TOP) -rd srams='$(VIEWS_SRAMS)' -rd out=gds.txt)

$(VIEWS_DIR)/checks/block.ok: $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW).v \
  $(PROJECT_ROOT)/flow/views_check_block.tcl | $(VIEWS_DIR)/checks
	$(call views_check,TOP=$(VIEWS_TOP) NETLIST=$(abspath $(VIEW).v) WRAPPER=wrapper.v \
	  TECH_LEF=$(call flow_setting,TECH_LEF) LEF=$(abspath $(VIEW).lef) LIBERTY_SLOW=$(abspath $(VIEW)_slow.lib) \
	  LIBERTY_FAST=$(abspath $(VIEW)_fast.lib) CLOCKS='$(VIEWS_CLOCKS)' $(call views_openroad,check_block))

$(VIEWS_DIR)/checks/pg.ok: $(VIEW).pg.v $(PROJECT_ROOT)/flow/views_check_pg.tcl | $(VIEWS_DIR)/checks
	$(call views_check,TOP=$(VIEWS_TOP) NETLIST=$(abspath $(VIEW).pg.v) LEF_FILES='$(platform_lefs)' \
	  $(call views_openroad,check_pg))

$(VIEWS_DIR)/checks/func.ok $(VIEWS_DIR)/checks/shift.ok: $(VIEWS_DIR)/checks/%.ok: $(VIEW).v $(VIEW).spef \
  $(VIEW).%.sdc $(PROJECT_ROOT)/flow/views_check_parasitics.tcl | $(VIEWS_DIR)/checks
	$(call views_check,TOP=$(VIEWS_TOP) NETLIST=$(abspath $(VIEW).v) SPEF=$(abspath $(VIEW).spef) \
	  SDC=$(abspath $(VIEW).$*.sdc) LEF_FILES='$(platform_lefs)' LIB_FILES='$(libraries_slow)' \
	  $(call views_openroad,check_parasitics))

$(VIEWS_DIR)/checks/arcs.ok: $(VIEW)_slow.lib $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_FUNC_SDC) \
  $(PROJECT_ROOT)/flow/views_arcs.tcl | $(VIEWS_DIR)/checks
	$(call views_check,ODB=$(abspath $(VIEWS_ODB)) SPEF=$(abspath $(VIEWS_SPEF)) LIBERTY=$(abspath $(VIEW)_slow.lib) \
	  LIB_FILES='$(libraries_slow)' VIEWS_SDC=$(VIEWS_SDC) SAMPLE=$(VIEWS_ARCS_SAMPLE) \
	  TOLERANCE=$(VIEWS_ARCS_TOLERANCE) OUT=arcs.txt $(call views_openroad,arcs))

# The SRAM paths with the functional constraints as written, drivers included
$(VIEWS_DIR)/checks/sram.ok: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_FUNC_SDC) $(VIEWS_ARRIVAL_TCL) \
  $(PROJECT_ROOT)/flow/views_sram.tcl | $(VIEWS_DIR)/checks
	$(call views_check,ODB=$(abspath $(VIEWS_ODB)) SPEF=$(abspath $(VIEWS_SPEF)) LIB_FILES='$(libraries_slow)' \
	  SDC=$(VIEWS_FUNC_SDC) SRAMS='$(VIEWS_SRAMS)' OUT=sram.txt $(call views_openroad,sram))

# Notes for the chip, from the GDS check and the comparison of the timing view
$(VIEW).notes.txt: $(VIEWS_CHECKS) $(PROJECT_ROOT)/flow/views_notes.tcl
	@echo "views: $(notdir $@)"
	@TOP=$(VIEWS_TOP) CHECKS=$(VIEWS_DIR)/checks RESULTS=$(abspath $(VIEWS_RESULTS)) \
	  tclsh $(PROJECT_ROOT)/flow/views_notes.tcl > $@.partial
	@mv -f $@.partial $@
