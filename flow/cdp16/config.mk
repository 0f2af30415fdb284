# Sardoal-CDP sixteen-lane layout settings

export DESIGN_NAME = sardoal_cdp16
export DESIGN_NICKNAME = sardoal_cdp16
export PLATFORM = ihp-sg13g2
export CDP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export CDP_FLOW = $(CDP_ROOT)/flow
export CDP_BUILD ?= $(CDP_ROOT)/build/cdp16
export WORK_HOME = $(CDP_BUILD)/orfs
export NUM_CORES ?= 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CDP_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(CDP_ROOT)/constraints/sardoal_cdp16.sdc

# Core inside the wrapper
export CDP_CORE_PATH = u_cdp.
export CDP_SDC = $(SDC_FILE)

# Memories
CDP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CDP_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(CDP_MACROS),$(CDP_SRAM)/lef/$(m).lef)

# Corners
CDP_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CDP_CELLS)_slow_1p08V_125C.lib $(foreach m,$(CDP_MACROS),$(CDP_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CDP_CELLS)_fast_1p32V_m40C.lib $(foreach m,$(CDP_MACROS),$(CDP_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Outline
# The side is the largest of three sizes. Cells with scan (the synthesis area plus the scan
# twins' growth, 1.30 mm2 at 16 lanes) and the twelve macros (1.01 mm2) fill 53% of the L core
# at 2,436 um. The north-west arm's lane band and stack of four dual-port macros need 2,056 um,
# and the bend's corridor, coincidence stack and mouth 1,989 um. flow/size_outline.py prints
# all three after each synthesis. The side is then rounded up to 2,448 um, so that the notch's
# edges lie on lines of the global router's 7.2 um grid: with the notch's inner corner inside a
# gcell, that gcell was half obstruction, and its vertical edge carried clk one track over.
# Every place below follows from this value.
export CDP_SIDE ?= 2448
export CDP_MARGIN_X = 10.08
export CDP_MARGIN_Y = 11.34
export DIE_AREA = 0 0 $(CDP_SIDE) $(CDP_SIDE)
export CORE_AREA = $(CDP_MARGIN_X) $(CDP_MARGIN_Y) $(shell echo "$(CDP_SIDE) - $(CDP_MARGIN_X)" | bc) $(shell echo "$(CDP_SIDE) - $(CDP_MARGIN_Y)" | bc)

# Floorplan
export FOOTPRINT_TCL = $(CDP_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(CDP_FLOW)/floorplan.tcl
# The coincidence stack's west side goes on a gcell line too. Standing 1.92 um east of one, it left
# the gcell column beside the lower bank a few tracks, and one vertical edge stayed a track over.
export CDP_PAIR_SIDE_ON_GRID = 1
export MAKE_TRACKS = $(CDP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CDP_FLOW)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Macros
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(CDP_FLOW)/macros.tcl
export TAPCELL_TCL = $(CDP_FLOW)/tapcell.tcl

# Scan flops, swapped before the grid is built
export POST_TAPCELL_TCL = $(CDP_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(CDP_FLOW)/pdn.tcl
export CDP_STRAPS_ASTRIDE_NOTCH = 1
export POST_PDN_TCL = $(CDP_FLOW)/check_supply.tcl

# Placement
export PLACE_DENSITY = 0.62
# The placer swells cells until the routes it foresees just fit, and the repairs after it then
# add buffers into the merger's crowded rows, one track over. It aims at 90% of the tracks instead:
# east of the notch, where the last overflows lay, the repairs' buffers made 60% of the cells.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.90
export PRE_GLOBAL_PLACE_TCL = $(CDP_FLOW)/cdp16/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CDP_FLOW)/cdp16/post_global_place.tcl
# Seat the memory read flops on free sites and hold them through detailed placement (flow/read_flops.tcl).
export CDP_READ_SEATED = 1
export POST_DETAIL_PLACE_TCL = $(CDP_FLOW)/place_checks.tcl
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance, so the repairs keep 15%
# under each pin's limit: a record buffer's data output read 58 fF here and 65.1 fF of 64 there.
export CAP_MARGIN = 15
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CDP_FLOW)/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(CDP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CDP_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(CDP_FLOW)/post_detail_route.tcl

# Fill cells
# Decap cells are left out because their Metal1 breaks rule M1.b next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final layout
export ADDITIONAL_GDS = $(foreach m,$(CDP_MACROS),$(CDP_SRAM)/gds/$(m).gds)
export POST_FINAL_REPORT_TCL = $(CDP_FLOW)/final_report.tcl
