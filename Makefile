# Lobatse-TR: RTL to GDS on ASAP7 with OpenROAD-flow-scripts, judged by signoff

SIGNOFF_CONFIG = signoff/lobatse_tr.toml
SIGNOFF_JOBS ?= 8
FLOW_RESULTS = build/flow/results/asap7/lobatse_tr/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PYTHON ?= python3

# Without a target, make runs the checks that need no layout
.DEFAULT_GOAL := bench

include flow/flow.mk
include flow/views.mk

.PHONY: placed-checks ci bench-ci bench mutants coverage vectors vectors-check four-state place-ci early check-floorplan \
        check-floorplan-bad stage-balance signoff signoff-run routed-checks clean

# CI: sources, bench, mutants and coverage, then the flow through global placement
ci: bench-ci coverage vectors-check four-state place-ci early check-floorplan check-floorplan-bad placed-checks

# Scan shift, cloning and SLVT share on the globally placed database
placed-checks:
	$(MAKE) scan-shift check-cloning check-slvt ODB=$(GLOBAL_PLACED_ODB)

bench-ci:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

bench:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

vectors:
	$(PYTHON) model/make_vectors.py

vectors-check:
	$(PYTHON) model/make_vectors.py --check

four-state:
	mkdir -p build/four_state
	iverilog -g2012 -o build/four_state/sim -s four_state_tb tb/four_state_tb.sv rtl/*.sv models/*.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
	vvp -n build/four_state/sim | tee build/four_state/sim.log
	grep -q "FOUR STATE PASS" build/four_state/sim.log

place-ci: synth floorplan global-place

early:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB)

check-floorplan:
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# The floorplan check must reject a rotated macro and a wrong top layer
check-floorplan-bad:
	sh tests/cases/floorplan/run.sh

STAGE_ODB ?= $(PLACED_ODB)

stage-balance:
	ODB=$(STAGE_ODB) SPEF=$(SPEF) SDC=constraints/lobatse_tr.func.sdc OUT=build/stage_report.txt \
	  openroad -exit -no_init -threads 4 scripts/report_stages.tcl
	$(PYTHON) scripts/check_stage_balance.py build/stage_report.txt

# The stage-balance judge must reject an unbalanced report
stage-balance-bad:
	! $(PYTHON) scripts/check_stage_balance.py tests/cases/stage_balance/unbalanced.txt

# The whole build, RTL to GDS, then sign-off, the checks of our own and the
# hand-off views with their read-back checks on the final database. Each part
# runs even when the one before it fails, and make reports the failures at
# the end.
FLOW_CORES ?= 8
FINAL_ODB = build/flow/results/asap7/lobatse_tr/eco/6_final.odb
SIGNOFF_SPEF ?= build/signoff/lobatse_tr/parasitics/SS.spef

signoff:
	$(MAKE) -f flow/flow.mk layout NUM_CORES=$(FLOW_CORES)
	$(MAKE) -k signoff-run routed-checks views

signoff-run:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --record

# Scan shift, cloning, SLVT share, floorplan and stage balance on the final database
routed-checks:
	$(MAKE) -k scan-shift check-cloning check-slvt ODB=$(FINAL_ODB)
	ODB=$(FINAL_ODB) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
	$(MAKE) stage-balance STAGE_ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)

clean:
	rm -rf build/flow build/signoff build/four_state

.PHONY: scan-shift scan-shift-bad check-cloning check-cloning-bad check-slvt check-slvt-bad

# Checks on the placed database (ODB= names another one)
scan-shift:
	sh scripts/scan_shift.sh

scan-shift-bad:
	sh tests/cases/scan/run.sh

check-cloning:
	openroad -exit -no_init -threads 4 scripts/check_cloning.tcl

check-cloning-bad:
	sh tests/cases/cloning/run.sh

check-slvt:
	openroad -exit -no_init -threads 4 scripts/check_slvt.tcl

# Timing of scan_en in the shift mode, one corner a session (a measurement)
scan-en-timing:
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(FINAL_ODB) SPEF=build/signoff/lobatse_tr/parasitics/$$corner.spef \
	    SDC=constraints/lobatse_tr.shift.sdc REPORT=build/scan_en_$$corner.txt \
	    openroad -exit -no_init -threads 4 scripts/scan_en_timing.tcl > build/scan_en_$$corner.log || exit 1; \
	done
	cat build/scan_en_SS.txt build/scan_en_FF.txt

check-slvt-bad:
	sh tests/cases/slvt/run.sh
