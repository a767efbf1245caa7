export DESIGN_NAME = grison_imd
export DESIGN_NICKNAME ?= grison_imd
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_TCL = $(PROJECT_ROOT)/flow/tcl

# [sources]
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/grison_imd.sdc
export GRISON_SDC = $(SDC_FILE)
export GRISON_SDC_MODE = flow
export LAYER_PARASITICS_FILE = $(FLOW_TCL)/setup.tcl

# [macros]
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# [corners]
# SLVT is loaded but held back (Makefile DONT_USE) except in the setup repair after placement
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# [synthesis]
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE =

# the area script maps for delay (map -B) in half the time of the speed script
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export SYNTH_WRAPPERS = imd_sram_128x64 imd_sram_256x128 imd_clock_gate imd_reset_reg

# [floorplan]
# 54% of the first full synthesis with scan, taps and SRAMs, in steps of 2.16 um
export CORE_WIDTH ?= 416.880
export CORE_HEIGHT ?= 278.640
export CORE_MARGIN_X = 1.944
export CORE_MARGIN_Y = 2.160
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export PORT_STRIP = 20
export PIN_CHANNEL = 6
export FOOTPRINT_TCL = $(FLOW_TCL)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_TCL)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# [placement]
export PLACE_DENSITY ?= 0.62
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_TCL)/place_repair.tcl

# [repair after legalization]
export POST_DETAIL_PLACE_TCL = $(FLOW_TCL)/place_recover.tcl

# [clock tree]
export PRE_CTS_TCL = $(FLOW_TCL)/clock.tcl
export POST_CTS_TCL = $(FLOW_TCL)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# the tree builder's latency balancing adds delay buffers so that branches under one, two
# and three gates arrive together. Without it (CTS_INSERTION_DELAY = 0, -no_insertion_delay)
# run r09's insertion fell from 1,081 to 862 ps, but the shallow branches clocked up to 400 ps
# early: 9,027 hold endpoints and -814 ps of setup on u_decision/cu_count. CTS_ARGS replaces
# the stock flags, so they are repeated here.
export CTS_INSERTION_DELAY ?= 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(if $(filter 0,$(CTS_INSERTION_DELAY)),-no_insertion_delay)
# after the tree, setup and then hold are repaired in passes of their own (post_cts.tcl). Trial
# r16s took r16c's tree from -403.1 to -209.0 ps in 870 moves of setup repair, on gate enables
# and branches that the tree clocks apart
export GRISON_POST_CTS_REPAIR ?= setup hold
export GRISON_POST_CTS_TNS ?= 20
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# [reports]
export SKIP_REPORT_METRICS ?= 1

# [routing]
# the stock repair after global routing may not use SLVT and repairs setup and hold together,
# so grt_repair.tcl runs slew, setup and hold passes of its own on the routes' parasitics. Trial
# r17h skipped them and lost 222 ps of setup and 76 ps of hold from the tree to global routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/grt_repair.tcl
export GRISON_GRT_REPAIR ?= design setup hold
export GRISON_GRT_TNS ?= 20
export POST_DETAIL_ROUTE_TCL = $(FLOW_TCL)/post_route.tcl
