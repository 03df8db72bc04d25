# Lobatse-TR physical flow, RTL to GDS: make -f flow/flow.mk layout (or stage by stage)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CONFIG ?= $(PROJECT_ROOT)/flow/config.mk
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 4

# The platform assigns DONT_USE_CELLS outright, so the list goes on make's
# command line. DFFHQx4 is barred because it has no scan twin. The platform's
# SDF* entry is left out, so that repair can size the swapped-in SDFHx1 flops
# (synthesis maps no scan flops either way).
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

RESULTS = $(FLOW_WORK)/results/asap7/lobatse_tr/base

.PHONY: synth floorplan global-place place place-repair cts regrid grt route finish gds eco eco-repair eco-route eco-finish layout correlation

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

# Setup repair on the placed database. The clock tree starts from it, so it
# takes the place of 3_place.odb.
place-repair:
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

# The stages after placement run by their step names, so that each one starts
# from the database that the stage before it saved, whatever the files' dates.
# Repair after the tree and after global route works on the worst 10% of the
# failing endpoints in each round, which met setup in the clock-tree trial in
# under an hour; placement repair works on all of them.
BACKEND = $(ORFS) TNS_END_PERCENT=10

cts:
	$(BACKEND) do-cts

# The grid of the current pdn.tcl on the tree stage's database, for a grid
# change that leaves placement alone
regrid:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/regrid.tcl RUN_LOG_NAME_STEM=4_2_regrid
	grep -q 'write_db .*4_cts.odb' $(FLOW_WORK)/logs/asap7/lobatse_tr/base/4_2_regrid.log
	! grep -q '^Error' $(FLOW_WORK)/logs/asap7/lobatse_tr/base/4_2_regrid.log

grt:
	$(BACKEND) do-5_1_grt

route:
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(BACKEND) do-finish

gds:
	$(BACKEND) do-gds

# Timing ECO on the routed database, written as the fill stage of the eco
# variant, whose final report and GDS the flow then makes as usual. It times
# the routed block with the final report's extracted parasitics, repairs
# what still fails and routes again only the nets that it changed. Its
# database is the flow's final one.
ECO_VARIANT ?= eco
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_PORT_SKEW ?= 33
ECO_DROUTE_ITER ?= 4
ECO_FRESH_SCAN_ENABLE ?= 1
ECO_RESULTS = $(FLOW_WORK)/results/asap7/lobatse_tr/$(ECO_VARIANT)
ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

eco: eco-repair eco-route eco-finish

# Timing repair, placement and global routes, saved as 6_0_eco.odb
eco-repair:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ODB=$(RESULTS)/6_final.odb GUIDES=$(RESULTS)/route.guide OUT_ODB=$(ECO_RESULTS)/6_0_eco.odb \
	  SPEF=$(RESULTS)/6_final.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_SKEW=$(ECO_PORT_SKEW)
	test -s $(ECO_RESULTS)/6_0_eco.odb

# Detailed routing of the changed nets, fill and supplies, from 6_0_eco.odb
# The step exits with 3 when the router stopped on DRT-1231 and it has named
# the nets to route again, and then runs once more, at most four times.
eco-route:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/restart_nets.txt
	for attempt in 1 2 3 4; do \
	  $(ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt \
	    ODB=$(ECO_RESULTS)/6_0_eco.odb OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_DROUTE_ITER=$(ECO_DROUTE_ITER) ECO_FRESH_SCAN_ENABLE=$(ECO_FRESH_SCAN_ENABLE) \
	    RESTART_NETS=$(ECO_RESULTS)/restart_nets.txt && break; \
	  grep -q 'loses its wires' $(FLOW_WORK)/logs/asap7/lobatse_tr/$(ECO_VARIANT)/6_0_eco_route_$$attempt.log || exit 1; \
	done
	test -s $(ECO_RESULTS)/6_1_fill.odb

# Final report, extraction and GDS of the ECO variant
eco-finish:
	$(ECO) do-6_report do-gds

# Estimated against extracted parasitics on the routed database
CORRELATION_ODB ?= $(RESULTS)/6_final.odb
CORRELATION_REPORT ?= $(FLOW_WORK)/reports/asap7/lobatse_tr/base/correlation.txt
CORRELATION_SPEF ?= $(RESULTS)/6_final.spef

correlation:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/correlation.tcl RUN_LOG_NAME_STEM=6_correlation \
	  ODB=$(CORRELATION_ODB) REPORT=$(CORRELATION_REPORT) SPEF=$(CORRELATION_SPEF) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
	test -s $(CORRELATION_REPORT)

# RTL to GDS, each stage saving its database under $(RESULTS)
layout:
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk FLOW_WORK=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	  synth floorplan place place-repair cts grt route finish eco
