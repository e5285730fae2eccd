export DESIGN_NAME = usbl
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/flow.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# CORNERS
# The kit has no SRAM view at -40 C. Its fast view (1.32 V, -55 C) stands in at the fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8333

# ABC's area script maps for delay, and on this kit it gives faster logic than the speed script.
export ABC_AREA = 1

# The synthesis buffers are removed at the floorplan. Placement buffers the nets again from their real lengths.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline is frozen at RTL freeze for the chip's row of four abutted instances. It was sized for 53%
# starting utilization at 1.4 times as tall as wide, with a margin of 21 sites and 3 rows for the edge pins.
export CORE_AREA = 10.08 11.34 1281.12 1791.72
export DIE_AREA = 0 0 1291.20 1803.06
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# Timing-driven global placement. On run D's floorplan it left +0.21 ns of setup slack at the slow corner with
# the fitted wire values before repair, against -0.61 ns without, with 3% less wire, no overflow at global
# route and the same 8 scan chains of 799 flops. It adds about 3 minutes at 4 threads.
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60                  # the slices' planned local density
# The ports are buffered by port_buffers.tcl, which also puts two delay cells behind each west input's port
# buffer, and edge_cells.tcl holds the port buffers, those delay cells and the edge registers at their pins
# through global placement and legalization. The spare cells are added after global placement (spares.tcl).
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/edge_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# REPAIR
# Wire parasitics fitted to the extracted run C (parasitics.tcl), in place of the kit's set, which gives
# Metal5 less than half of its extracted capacitance.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
# The fit still leaves the neighbours of single nets: on run C, nets of 100 um and more extracted up to 1.18
# times their routed-length estimate at the 90th percentile (scripts/rc_fit.py), so repair_design keeps 20%
# below the capacitance and slew limits.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# REPORTS
# The flow's own metric reports take minutes a stage. Timing is reported by scripts/place_timing.tcl instead.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE AND ROUTING
include $(FLOW_DIR)/backend.mk
