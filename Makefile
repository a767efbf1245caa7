FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
PYTHON ?= python3

DESIGN = grison_imd
RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/base
STAMPS = $(WORK_HOME)/stamps
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = flow/sdc/$(DESIGN).sdc

# the platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin,
# and SLVT, which only the setup repair after placement may use (flow/tcl/place_repair.tcl)
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
STAGE = $(PYTHON) flow/stage.py --stamps $(STAMPS) --settings 'NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE)'

.PHONY: all synth floorplan global_place place cts grt route finish
all: finish

# the SDC enters at the floorplan, so that a change to it leaves the netlist alone
synth:
	$(STAGE) synth --sections synthesis \
	  --inputs design.json $(RTL) flow/synth.tcl flow/sdff_map.v \
	  --outputs $(RESULTS)/1_2_yosys.v \
	  -- $(ORFS) do-yosys-canonicalize do-yosys

floorplan: synth
	$(STAGE) floorplan --after synth --sections floorplan \
	  --inputs $(SDC) flow/tcl/setup.tcl flow/tcl/floorplan.tcl flow/tcl/macros.tcl flow/tcl/scan_swap.tcl flow/tcl/pdn.tcl \
	  --outputs $(RESULTS)/2_floorplan.odb \
	  -- sh -c "cp $(SDC) $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan"

global_place: floorplan
	$(STAGE) global_place --after floorplan --sections placement \
	  --inputs flow/tcl/setup.tcl flow/tcl/scan_stitch.tcl flow/tcl/port_buffers.tcl \
	  --outputs $(RESULTS)/3_3_place_gp.odb \
	  -- $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global_place
	$(STAGE) place --after global_place --sections "placement,repair after legalization" \
	  --inputs flow/tcl/setup.tcl flow/tcl/place_repair.tcl flow/tcl/place_recover.tcl \
	  --outputs $(RESULTS)/3_place.odb \
	  -- $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	$(STAGE) cts --after place --sections "clock tree" \
	  --inputs $(SDC) flow/tcl/setup.tcl flow/tcl/clock.tcl flow/tcl/gate_clone.tcl flow/tcl/post_cts.tcl flow/tcl/sram_clock.tcl \
	  --outputs $(RESULTS)/4_cts.odb \
	  -- $(ORFS) do-cts

grt: cts
	$(STAGE) grt --after cts --sections routing \
	  --inputs flow/tcl/setup.tcl flow/tcl/grt_repair.tcl flow/tcl/port_clock.tcl flow/tcl/sram_clock.tcl \
	  --outputs $(RESULTS)/5_1_grt.odb \
	  -- $(ORFS) do-5_1_grt

# detailed routing, the longest stage, runs alone on more threads, pinned so that it repeats
ROUTE_CORES ?= 12
# memory and swap together that the router needs (about 93 GB at its peak in run r08)
ROUTE_MEMORY_GB ?= 96
# a trial's bound on the router, given on the command line and kept in the route stamp, so that a
# later 'make route' without it routes again in full, e.g.
#   make route finish ROUTE_TRIAL='DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1'
ROUTE_TRIAL ?=
route: grt
	scripts/check_memory.sh $(ROUTE_MEMORY_GB)
	$(PYTHON) flow/stage.py --stamps $(STAMPS) \
	  --settings 'NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS=$(DONT_USE)$(if $(ROUTE_TRIAL), ROUTE_TRIAL=$(ROUTE_TRIAL))' \
	  route --after grt --sections routing \
	  --inputs flow/tcl/setup.tcl flow/tcl/post_route.tcl \
	  --outputs $(RESULTS)/5_route.odb \
	  -- $(ORFS) NUM_CORES=$(ROUTE_CORES) $(ROUTE_TRIAL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: route
	$(STAGE) finish --after route --sections reports \
	  --inputs flow/tcl/setup.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds \
	  -- $(ORFS) do-finish do-gds

# continuous integration: through global placement, then the constraint, floorplan and early sign-off checks
.PHONY: ci-flow check-constraints check-floorplan check-utilization early
# continuous integration checks legality and constraints, not timing, so it places in a work area of its own
# without the timing-driven and routability-driven passes, which took most of the 57 minutes of global placement
ci-flow:
	$(MAKE) --no-print-directory check-constraints check-floorplan early WORK_HOME=$(CURDIR)/build/ci-flow \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 UTIL_MIN=0 UTIL_MAX=100

# utilization is judged in a CI step of its own on the same database, so that its listed miss
# (signoff/pending) leaves the rest of the floorplan check binding
check-utilization:
	$(MAKE) --no-print-directory check-floorplan WORK_HOME=$(CURDIR)/build/ci-flow \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

check-constraints: global_place
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/$(SDC) CHECK_MODE=$$mode || exit 1; \
	done

UTIL_MIN ?= 51
UTIL_MAX ?= 57
check-floorplan: global_place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_UTIL_MIN=$(UTIL_MIN) CHECK_UTIL_MAX=$(UTIL_MAX)

early: global_place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.odb --out $(WORK_HOME)/signoff_early

# timing and clock reports of a stage, outside CI
.PHONY: report-place
report-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_ODB=$(RESULTS)/3_place.odb

# hand-off views from the final database, or from VIEWS_ODB for a trial, which leaves the flow alone
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_ODB ?=
# 1 accepts parasitics estimated from placement where the database has no routing
VIEWS_ALLOW_ESTIMATE ?= 0
# one session at a time, since a timing model took 11 GB on the placed block
VIEWS_CORES ?= 4
VIEW = $(ORFS) NUM_CORES=$(VIEWS_CORES) WORK_HOME=$(abspath $(VIEWS_DIR))/work run \
       VIEWS_ODB=$(abspath $(or $(VIEWS_ODB),$(RESULTS)/6_final.odb)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
       VIEWS_ALLOW_ESTIMATE=$(VIEWS_ALLOW_ESTIMATE)

# the SPEF step loads one corner, because estimate_parasitics writes one file for each corner loaded,
# under names of its own, and the layer RC is the same at both
.PHONY: views
views: $(if $(VIEWS_ODB),,finish)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/$(DESIGN).* $(VIEWS_DIR)/$(DESIGN)_*
	$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_netlist.tcl RUN_LOG_NAME_STEM=view_netlist
	$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_lef.tcl RUN_LOG_NAME_STEM=view_lef
	for mode in func shift; do \
	  $(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_sdc.tcl RUN_LOG_NAME_STEM=view_sdc_$$mode VIEWS_MODE=$$mode || exit 1; \
	done
	$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_spef.tcl RUN_LOG_NAME_STEM=view_spef CORNERS=slow
	for corner in slow fast; do \
	  $(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_liberty.tcl RUN_LOG_NAME_STEM=view_liberty_$$corner CORNERS=$$corner || exit 1; \
	done

# own checks of the targets that signoff does not measure
include scripts/targets.mk

.PHONY: signoff clean
signoff: finish
	signoff run signoff/$(DESIGN).toml; status=$$?; \
	$(MAKE) --no-print-directory check-targets power-ratio || status=1; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)

# the test command of continuous integration
.PHONY: test
test:
	scripts/run_ci.sh
