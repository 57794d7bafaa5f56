PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
include $(PROJECT_DIR)/tools/tools.mk

export DESIGN_NAME = dab_demod
export DESIGN_NICKNAME = $(DESIGN_NAME)
export PLATFORM = ihp-sg13g2
export OPENROAD_EXE = $(LAYOUT_EXE)
export NUM_CORES = 8
export WORK_HOME = $(PROJECT_DIR)/build/flow
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# MEMORIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast

include $(PROJECT_DIR)/flow/libraries.mk
export SLOW_LIB_FILES = $(SLOW_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# FLOORPLAN
# A 2:1 die sized for 53% utilization, macros and spares included, and the
# height of the middle SRAM row, as make outline derives them from the cell
# area at the floorplan (DIE_AREA, CORE_AREA, MIDDLE_ROW_Y).
include $(PROJECT_DIR)/flow/outline.mk
export CLOCK_CHANNEL_WIDTH = 240
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
# A tie cell holds up to TIE_FANOUT pins of one scope (flow/tie_cells.tcl),
# under the library's fanout limit of eight, in place of the stock repair's
# one tie cell a pin.
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_FANOUT = 6
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/clock_roots.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/power_grid.tcl

# PLACEMENT
# The chains are stitched once global placement has given the registers their
# places.
export PLACE_DENSITY = 0.50
# The deinterleave ROM's gates get free sites beside them, and a fence holds
# them in the strip east of ps_ram2, out of the pocket under the middle row,
# where their flat cloud overflowed the global route (flow/rom_padding.tcl).
# At two sites the ROM overflowed that pocket again by one track on release
# 4.0's narrower die (run 37), so it gets three.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_prepare.tcl
export ROM_PADDING = 3
export ROM_DENSITY = 0.35

# Spare modules stand FIRM before global placement (flow/spare_cells.tcl), at
# the sites of SPARE_PLAN or, where a module with its hold-delay cell does not
# fit, at the nearest free place within one module width. Every point of the
# rows must lie within SPARE_RADIUS um of one. They keep out of the channel
# and SPARE_MOUTH um past its ends, where the clock tree's channel buffers
# stand, and out of SPARE_KEEPOUT: the two global-route tiles that release 2.0
# filled to 99 and 100% (2347-2376 x 360-389 um and 2462-2491 x 389-418 um),
# grown by one tile. The plan is derived from the outline, the macros and the
# ROM's fence (make spare-plan).
export SPARE_PLAN = $(PROJECT_DIR)/flow/spare_plan.csv
export SPARE_RADIUS = 150
export SPARE_MOUTH = 45
export SPARE_KEEPOUT = 2318.4 331.2 2520.0 446.4
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# CLOCK TREE
# Clusters of eight keep the library's fanout limit on the clock nets too, and
# the skew bound stops the tree builder from spending skew on timing. Timing
# repair runs in the finishing hook, after the constraints are read again.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_finish.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -repair_clock_nets
# A clock gate below the roots is copied until each copy drives at most
# GATE_FANOUT registers within GATE_SPREAD um in x and y.
export GATE_FANOUT = 1200
export GATE_SPREAD = 800
# Functional insertion at the slow corner. Shift reaches the trees through
# scan_clk about 0.1 ns later, which centres its window near 2.2 ns.
export CLOCK_INSERTION_TARGET = 2.1
# Late skew that each domain is held to at the slow corner, release 2.2's
# figures on cell revision 0.1.3 for clk_fft and clk_cfg. The routed skew pass
# grows a buffer to the largest size only in a domain over its figure.
export CLOCK_SKEW_TARGETS = clk_dsp 0.160 clk_fft 0.052 clk_cfg 0.042
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The repairs after the tree keep the buffers and the logic that placement
# left. Taking out buffers on paths that met merged the deinterleave ROM's
# decode lines into nets of up to 160 loads, which global routing then
# buffered again inside its crowded pocket.
export SKIP_BUFFER_REMOVAL = 1
export SKIP_PIN_SWAP = 1

# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# extraction, so slew and capacitance repairs keep 20% below the Liberty
# limits. Without it, an enable net of 1,300 um between two copies of a
# landing gate read 2.357 ns of slew in the flow and 2.617 ns in sign-off,
# over the limit of 2.507 ns.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The SRAMs' max_transition on every input at the slow corner
export SRAM_PIN_SLEW = 0.5952

# Hold into the SRAMs needs margin beyond their Liberty checks.
export HOLD_SLACK_MARGIN = 0.1
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# extraction, which cost the wire-bound paths of the deinterleave ROM about
# 0.5 ns, so the routed repair keeps that in hand on setup, and 0.2 ns more
# for release 2.0's setup goal.
export ROUTED_SETUP_MARGIN = 0.8

# ROUTING
# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_finish.tcl

# Fill cells only. The decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
