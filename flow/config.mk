# Recife-SME flow settings
RECIFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(RECIFE_ROOT)/flow/scripts

export DESIGN_NAME = recife_sme
export DESIGN_NICKNAME = recife_sme
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(RECIFE_ROOT)/build/platform/ihp-sg13g2

# The pad views of the stock platform stay out: the block has no pad ring.
export LOAD_ADDITIONAL_FILES = 0

# ---------------------------------------------------------
#  Sources and constraints
# ---------------------------------------------------------
export VERILOG_FILES ?= $(addprefix $(RECIFE_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(RECIFE_ROOT)/design.json'))['files']))" 2>/dev/null))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RECIFE_ROOT)/flow/sdc/recife_sme_func.sdc

# SDC_FILE is gone after the clock tree; the post-tree hook reads the SDC from here. From
# the tree on, the flow times the functional constraints with scan_en left free, so that
# hold repair also covers the shift paths.
export RECIFE_SDC = $(RECIFE_ROOT)/flow/sdc/recife_sme_flow.sdc

# ---------------------------------------------------------
#  Macros and corners
# ---------------------------------------------------------
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where timing binds.
export LIB_FILES = $(SLOW_LIB_FILES)

# ---------------------------------------------------------
#  Synthesis
# ---------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 6667
export SYNTH_HIERARCHICAL = 0

# The stock speed script gives slow logic on this kit; the area script maps for delay.
export ABC_AREA = 1

# ABC pads its netlist with buffers that repair would only strip again.
export REMOVE_ABC_BUFFERS = 1

# Booth multipliers; ABC runs once, on the mapped netlist, not inside synth as well.
export SYNTH_ARGS = -booth -noabc

# The metal revision field's tie cells become dont_touch in the synthesized database, before the
# floorplan step can remove or replace them.
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/revision_keep.tcl

# ---------------------------------------------------------
#  Floorplan
# ---------------------------------------------------------
# The outline is sized from the synthesized area by the pre-floorplan hook.
export RECIFE_UTILIZATION = 0.53
export RECIFE_ASPECT = 1.4

# The outline is frozen with the RTL: the frozen netlist's area at 53%, with the die at 1.40:1
# (1,756.80 x 1,254.96 um) and the core on whole sites and rows inside it.
export RECIFE_FROZEN_DIE_AREA = 0 0 1756.800 1254.960
export RECIFE_FROZEN_CORE_AREA = 10.080 11.340 1746.720 1243.620
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Scan flops go in before the grid: scan_replace fails once the grid exists.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# ---------------------------------------------------------
#  Placement
# ---------------------------------------------------------
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1

# Routability mode reads the platform's global-route adjustments and inflates the cells
# between the strips; the SRAM channels get their own blockages instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Read registers and the corner-turn control start at the SRAM pins, fixed while the rest
# is placed around them. The spare cell groups are fixed after them
# (spares.tcl sources anchors.tcl first).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl

# After global placement each revision bit's pair of tie cells is fixed beside its load, and the
# scan chains and tie cells follow (revision_place.tcl sources stitch.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/revision_place.tcl

# The scan stitch hook also shares the tie cells, up to eight pins each. The place stage clears
# the platform's tie settings, so they pass under names of their own.
export RECIFE_TIEHI = $(TIEHI_CELL_AND_PORT)
export RECIFE_TIELO = $(TIELO_CELL_AND_PORT)
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/release.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export SETUP_SLACK_MARGIN = 0.05

# The place stage clears SETUP_SLACK_MARGIN; power recovery reads it under this name.
export RECIFE_RECOVER_MARGIN = $(SETUP_SLACK_MARGIN)

# Each stage's setup slack less its margin should lie within 300 ps under sign-off's slow-corner
# figure at 150 MHz. The margins come from release 1.3's first clean run on the working build
# (run record "Release 1.3"), centred in that window.
# They predict sign-off, and make stage-margins checks them on every run; every stage repairs to
# SETUP_SLACK_MARGIN.
export RECIFE_SETUP_MARGIN_SYNTH = -2.05
export RECIFE_SETUP_MARGIN_PLACE = -0.15
export RECIFE_SETUP_MARGIN_CTS = -0.17
export RECIFE_SETUP_MARGIN_GRT = 0.09
export TNS_END_PERCENT = 100

# ---------------------------------------------------------
#  Clock tree
# ---------------------------------------------------------
# The branch roots (three gates and the free-running root) go to the centre of the core clock's
# registers before the tree is built, and every clock net is listed there (PRE_CTS_TCL).
# Leaves are 4x buffers on at most eight sinks (Liberty's fanout limit), the levels above 8x
# buffers every 200 um, the roots 16x. No dummy loads: the post-tree hook balances the branches.
# Buffers are placed where the tree wants them and legalised after: steered round the SRAMs,
# the branch that serves the corner SRAM's registers took a 650 um detour (0.68 ns of skew
# against 0.52 ns at the slow corner, at the tree stage).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_roots.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 200 -buf_list {$(CTS_BUF_LIST)} \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -no_obstruction_aware

# Port budgets follow the tree, so timing repair waits for the SDC to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ---------------------------------------------------------
#  Routing
# ---------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Long nets on the worst paths go up to Metal4 and Metal5, where the resistance is lower.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose
