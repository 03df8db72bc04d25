# Lobatse-TR clock tree and global route from the repaired placement: make -f flow/backend.mk cts grt

include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

.DEFAULT_GOAL := cts

RESULTS = $(FLOW_WORK)/results/asap7/lobatse_tr/base

# The tree uses RVT buffers only. Timing repair runs in post_cts.tcl, after
# the SDC has been read again with propagated clocks.
BACKEND = $(ORFS) \
  CTS_BUF_LIST='BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R' \
  PRE_CTS_TCL=$(PROJECT_ROOT)/flow/cts.tcl \
  POST_CTS_TCL=$(PROJECT_ROOT)/flow/post_cts.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/global_route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/post_global_route.tcl \
  FUNC_SDC=$(PROJECT_ROOT)/constraints/lobatse_tr.func.sdc

.PHONY: place-repaired cts grt

# The clock tree starts from the setup-repaired placement
place-repaired:
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

cts: place-repaired
	$(BACKEND) do-cts

grt:
	$(BACKEND) do-5_1_grt
