# ==========================================================================
# config.mk : ORFS settings of the megrim_dbf block
# ==========================================================================

# ==========================================================================
# Design
# ==========================================================================

export DESIGN_NAME     = megrim_dbf
export DESIGN_NICKNAME = megrim_dbf
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE      = $(PROJECT_DIR)/constraints/megrim_dbf_func.sdc

# The flow drops SDC_FILE after placement, so the hooks use this name.
export BLOCK_SDC = $(SDC_FILE)

# Kit SRAMs
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Setup at the slow corner, hold at both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Wire parasitics of each corner, as sign-off scales them
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# ==========================================================================
# Synthesis
# ==========================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl

# Only the modules that synth_keep.tcl marks keep their hierarchy: the
# size threshold is set above the whole design.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_DIR)/flow/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 8695

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline, core and monitor keep-out (x1 y1 x2 y2, um), derived in
# doc/floorplan.rst
export DIE_AREA     = 0 0 2944.32 1852.20
export CORE_AREA    = 15.36 15.12 2928.96 1837.08
export KEEPOUT_AREA = 2206.08 1122.66 2944.32 1852.20

# Utilization band of the placed design before the clock tree
export UTILIZATION_BAND = 0.47 0.53

export MAKE_TRACKS        = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal2

export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PIN_ORDER            = $(PROJECT_DIR)/flow/pin_order.tcl
export TAPCELL_TCL          = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Room at the west mouths of the delay-line channels during global
# placement (keepout_release.tcl), for the tree stage's cells and the
# global routes there (runs/t5_channel_room.rst)
export MOUTH_ROOM_LENGTH     = 160
export MOUTH_ROOM_DENSITY    = 50
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/keepout_release.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/resize.tcl
export HOLD_SLACK_MARGIN     = 0.05

# Setup margins, from run p12 (runs/p13_corner_rc.rst). With nominal
# wires the slow corner read -0.128 ns after the tree, -0.216 ns on the
# global routes and +0.044 ns on the extracted routes, against sign-off's
# -0.321 ns with 12% more capacitance. With each corner's wires
# (layer_rc.tcl) the global routes read on the pessimistic side of
# sign-off, so their repair (SETUP_SLACK_MARGIN) takes no margin. The
# placement estimate read 0.09 ns better than the global routes, so the
# repair after the tree (post_cts.tcl) takes 0.1 ns. Loads are repaired
# 20% under their limits, for the SRAM outputs' 64 fF.
export SETUP_SLACK_MARGIN    = 0
export CTS_SETUP_MARGIN      = 0.1
export CAP_MARGIN            = 20

# ==========================================================================
# Clock tree
# ==========================================================================

# The kit's fanout limit of 8 holds on the tree too. Repeaters every
# 200 um rather than 100 take a third of the levels out of the gated trees
# and halve the spread of arrivals within each of them.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 50
export CTS_BUF_DISTANCE       = 200

# The project's own trunk (flow/clock_trunk.tcl) cuts every branch of clk
# into taps of at most 64 sinks and 300 um, brings the root to them with
# repeaters every 600 um, and the tree builder builds each tap's own tree
# with the settings above. flow/trunk_balance.tcl then brings the taps to
# one arrival in stages of 0.12 ns, a little over a buffer's delay. Run t4
# chose them on the base's placement: with 96 sinks and 400 um the taps
# met within 0.10 ns but the spread was 0.214 ns and the latest arrival
# 3.798 ns; with 64 and 300, 0.158 ns and 3.466 ns, against the stock
# tree's 0.771 ns and 3.950 ns.
export TRUNK_CLUSTER          = 64
export TRUNK_SPAN             = 300
export TRUNK_REPEAT           = 600
export TRUNK_STAGE            = 0.12
# Room for the trunk's cells (flow/clock_room.tcl): a tap, trunk buffer or
# balance buffer whose 40 um bin would hold more than ROOM_DENSITY of its
# row area in cells goes to the nearest bin within 120 um with room, not
# behind a macro. Run t5 chose them (runs/t5_channel_room.rst).
export TRUNK_ROOM_BIN         = 40
export TRUNK_ROOM_DENSITY     = 0.62
export TRUNK_ROOM_RADIUS      = 120
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl

# ==========================================================================
# Routing and finishing
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_detail_route.tcl

# Slew, load, setup and hold are repaired on the global routes. In run p10
# this repair brought the worst slack from a register decode on a 0.41 pF
# route (-7.65 ns in p9) to -0.78 ns, but its 1,041 buffers left the
# incremental global route in congestion it could not clear (GRT-0232) at
# the east mouth of delay-line channel 0. The columns now stand 39.4 um
# apart (macro_place.tcl). post_global_route.tcl repairs antennas in place
# of the flow's own pass.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR     = 1

# SRAM pin diodes (pre_global_route.tcl) go on the free site nearest their
# pin, on the pin's side of every macro, within 12 rows (45 um, half a
# delay-line channel) and 200 um along the row (run t5).
export ANTENNA_SITE_ROWS       = 12
export ANTENNA_SITE_REACH      = 200

# Fill is placed before detailed routing (pre_detail_route.tcl), so the
# diodes of the flow's antenna repair after routing find no site and
# detailed placement fails (DPL-0036, run p9). Antennas are repaired on the
# global routes only.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
