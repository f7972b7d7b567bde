export DESIGN_NAME     = castle_elp
export DESIGN_NICKNAME = castle_elp
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_1P := RM_IHPSG13_1P_256x64_c2_bm_bist

# SOURCES
# The RTL list comes from design.json, which the testbench reads too.
RTL_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) $(EXTRA_VERILOG_FILES)
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/castle_elp_func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# LIBRARIES
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef \
                         $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_2P).gds \
                         $(SRAM_DIR)/gds/$(SRAM_1P).gds
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
# Synthesis maps against the sign-off corner.
export LIB_FILES       = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
# The speed script gave fewer cells and better placed slack than the area script on this design.
export ABC_AREA              = 0
export REMOVE_ABC_BUFFERS    = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
# Register banks of at least 8 flip-flops on the always-on, build and sched clocks get a clock gate
# (Castle-ELP run records, power breakdown of release 1.0.1, and clock gating of register banks).
export SYNTH_SCRIPT          = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_MIN_BANK  ?= 8
export CLOCK_GATE_CLOCKS    ?= clk_aon clk_build clk_sched

# FLOORPLAN
# The outline is pinned at 53% starting utilization of the frozen netlist, so that a small netlist
# change does not move the floorplan. scripts/check_floorplan.py holds the start utilization to
# UTILIZATION_TARGET.
UTILIZATION_TARGET        = 53
export DIE_AREA           = 0 0 2271.255 1427.035
export CORE_AREA          = 10.08 11.34 2260.8 1413.72
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# MACROS
# Distances in um, measured in the core. The orientations put each pin edge towards its channel.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 20 20
export SRAM_CHANNEL        = 110
export SRAM_BACK_GAP       = 20
export SRAM_WEST_CHANNEL  ?= 60
export SRAM_COLUMN_GAP    ?= 57
export SRAM_ORIENT_LOWER   = MX
export SRAM_ORIENT_UPPER   = R0
export SRAM_ORIENT_NORTH   = R0
export EAST_BAND_MIN       = 300
export CHANNEL_DENSITY     = 40
# Region of the always-on group beside the trunk root: its height and its gap to the core's east edge
# in um, the cell density that sizes its width, and the logic levels in front of its flops that join it
export ALWAYS_ON_HEIGHT      = 340
export ALWAYS_ON_EDGE_GAP    = 80
export ALWAYS_ON_DENSITY     = 0.5
export ALWAYS_ON_LOGIC_DEPTH = 0

# PARASITICS
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# TAPS AND POWER GRID
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.60
# Timing-driven placement took the slow-corner slack at global route, before repair, from -2.03 to
# -0.80 ns and 4% off the wire length (Castle-ELP run records, RC correlation).
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/pre_resize.tcl
# repair_design keeps 15% of margin on slew and capacitance, because the fitted wire model is within
# 11% of the extraction on half of the nets.
export SLEW_MARGIN                   = 15
export CAP_MARGIN                    = 15
export POST_RESIZE_TCL               = $(FLOW_DIR)/post_resize.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place_skip_io.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
# At 200 um the tree builder gave a small branch no upper levels, so its root drove 32 cluster buffers
# against the fanout limit of 8.
export CTS_BUF_DISTANCE     = 100
# The tree's default spacing rule made the router charge each upper-level clock net far more than a
# channel's capacity, so the gate outputs were routed straight across the SRAMs. The tree is built
# without it, and CTS_ARGS, which replaces the settings above, repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)
# The link_clk trunk and its regional taps are built by hand before the tree builder runs.
export PRE_CTS_TCL          = $(FLOW_DIR)/pre_cts.tcl
# Slew at the slow corner, in ns, up to which the buffers of the tree levels are sized down, at
# register clock pins and at the inputs of the tree's buffers and gates
export CLOCK_LEAF_SLEW     ?= 0.18
export CLOCK_SLEW_TARGET   ?= 0.15
# Lead of the SRAM clock pins over the registers of their region, in ns. The SRAM inputs need 1.05 ns of
# hold at the slow corner, and at a lead of 0.25 ns release 1.0.1 had most of its 915 hold buffers on
# SRAM data and address inputs (Castle-ELP run records, power breakdown of release 1.0.1).
export SRAM_CLOCK_LEAD     ?= 0.45
# Branches above this share of the others' middle arrivals get larger tree buffers before balancing
export CLOCK_LATE_SHARE    ?= 0.6
# Span in um and count of the flops below one copy of a bank gate, and the levels of the copy's own
# tree (0: the copy drives its flops)
export BANK_GATE_SPAN      ?= 250
export BANK_GATE_FLOPS     ?= 8
export BANK_GATE_LEAF      ?= 1
export HOLD_SLACK_MARGIN    = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl

# ROUTING AND FILL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
# Placement parasitics draw a net straight across an SRAM, where the router has to go round it, so the
# design is repaired again on global-route parasitics. Without it a nor3_1 drove a 7 ns edge round the
# replay column in the first routed run.
export SKIP_INCREMENTAL_REPAIR = 0
# Antennas are repaired after detailed routing only. At global route one round of repair_antennas ran
# on one thread for over 20 minutes on this design (run west53).
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
