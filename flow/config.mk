export DESIGN_NAME = brx
export DESIGN_NICKNAME = brx
export PLATFORM = sky130hd

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export FLOW_DIR
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/brx_func.sdc
export BRX_SDC_FILE = $(SDC_FILE)

# MACRO VIEWS
# Run-time copies: input pins get an antenna gate area, and the 0.04 ns slew
# limit on address and mask pins, which no cell meets, is left out.
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export MACRO_VIEWS_DIR = $(WORK_HOME)/views
MACRO_VIEWS := $(shell tclsh $(FLOW_DIR)/macro_views.tcl $(SRAM_DIR) $(SRAM_NAME) $(MACRO_VIEWS_DIR))
export ADDITIONAL_LEFS = $(MACRO_VIEWS_DIR)/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(MACRO_VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib

# CORNERS
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core 2027.68 x 1392.64 um (551 met4 track groups by 512 rows): two SRAM
# columns with 18 um margins and a centre column of about 625 um, three SRAM
# rows with 143 um of channels among them. The channel where rows 0 and 1
# read across is the widest, since it takes both rows' port 1 nets. The
# standard cells measured at the floorplan of the frozen RTL (0.513 mm^2)
# take 46% of the core less the SRAMs. The die margin is a whole number of
# met4 track groups and rows, so the reserved tracks count from the core
# origin.
export DIE_AREA = 0 0 2049.76 1414.40
export CORE_AREA = 11.04 10.88 2038.72 1403.52
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# No halo: the placer's default of 40 um around each SRAM would close every
# channel and margin. The pin-edge keep-outs stand instead.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/bands.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export RESERVED_TRACKS_FILE = $(RESULTS_DIR)/reserved_met4_tracks.txt
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met1
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export BRX_PIN_FOOTPRINT = $(PROJECT_DIR)/signoff/brx_1_2_footprint.def

# PLACEMENT
# The timing-driven global placement runs in the first placement hook, from
# the cells' places in the centre column. The flow's own global placement,
# which would start again from the centre, then finds every cell held and
# only places the port buffers. Padding is set by master before each
# legalization, so the flow's padding for all cells stays at 0.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export TNS_END_PERCENT = 100
# Sign-off reads slews on long nets about a third above the flow's estimate,
# and the routed ECO then had 45 nets over its 0.55 ns target to mend, whose
# new wires cost setup margin. Every design repair works to that target too.
export SLEW_MARGIN = 27

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Sign-off asks hold of 0 at ff with the SDC's 50 ps uncertainty. The flow
# keeps 90 ps over that: sign-off read hold at most 74 ps below the flow's
# extraction, endpoint by endpoint in both modes, on the trial layout of
# this flow, and 16 ps are kept for another layout (runs/release_1_1.rst).
# Setup keeps 0.3 ns on the flow's estimates for the specification's 0.25 ns
# at sign-off.
export HOLD_SLACK_MARGIN = 0.09
export SETUP_SLACK_MARGIN = 0.3
# The tree gets no rule of its own. Only the trunk takes one, assigned
# ahead of global routing. Leaves of buf_4 drive up to 40 sinks. The tree
# aims at a slew with an option of the router's own (CTS_TOOL_ARGS), and
# after the tree a leaf that reads slow takes a stronger buffer, so that the
# clock pins stay under 140 ps at typical.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -sink_clustering_size 40 \
  -sink_clustering_buffer sky130_fd_sc_hd__buf_4 $(CTS_TOOL_ARGS)

# ROUTING
# The repair on global routes runs in the hook, not in the flow's step
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_stacks.tcl
export SKIP_REPORT_METRICS ?= 1

# FINISH
# The flow clears FILL_CELLS ahead of the final steps, where the ECO needs it
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export BRX_FILL_CELLS = $(FILL_CELLS)
