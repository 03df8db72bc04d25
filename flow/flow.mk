# Lobatse-TR physical flow through placement: make -f flow/flow.mk synth floorplan place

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

.PHONY: synth floorplan global-place place place-repair

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(FLOW_WORK)/results/asap7/lobatse_tr/base/3_3_place_gp.odb

place:
	$(ORFS) place

# Setup repair on the placed database, as a trial of the slack that repair
# can recover before the clock tree
place-repair:
	$(ORFS) do-3_6_place_repair_timing
