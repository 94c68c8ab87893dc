# DESIGN
export DESIGN_NAME = flip_decoder
export DESIGN_NICKNAME = flip_decoder
export PLATFORM = asap7
export FLOW_DIR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# scan_en free for hold repair of the shift paths
export SCAN_EN_FREE = 1

# The platform's list is replaced, not appended to, because it bars every SDF*
# and ICG* cell and scan needs the SDFH family and the clock gates ICGx1.
# DFFHQx4 has no scan twin, and the *xp* bars stay for congestion.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* \
  SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# FLOORPLAN
# outline fixed at RTL freeze (run r05)
export DIE_AREA = 0 0 247.590 62.100
export CORE_AREA = 1.080 1.080 246.510 61.020
export PRE_FLOORPLAN_TCL = $(FLOW_DIR_PROJECT)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR_PROJECT)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR_PROJECT)/pins.tcl
# pins of release 1.2, which the chip's floorplan holds
export PIN_TABLE = $(FLOW_DIR_PROJECT)/pins_release_1_2.tsv
export REMOVE_ABC_BUFFERS = 0

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR_PROJECT)/macros.tcl
export MACRO_HALO = 2
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PIN_CHANNEL = 10
export MACRO_GAP_MARGIN = 3
export MACRO_PAIR_SPREAD ?= 0

# TAPS AND POWER
export TAPCELL_TCL = $(FLOW_DIR_PROJECT)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR_PROJECT)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR_PROJECT)/supply_pins.tcl
export POWER_PIN_PITCH = 3.6
# Three M6 strap pairs lie at the ends and middle of each memory row. The rows
# stand 0.024 and 31.896 um above the core's south edge and are 28 um tall.
export M6_ROW_OFFSETS = 0.52 32.42
export M6_ROW_PITCH = 13.5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR_PROJECT)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR_PROJECT)/place_anchors.tcl
export PLACE_ANCHOR_STEP = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR_PROJECT)/place_global_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR_PROJECT)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR_PROJECT)/place_checks.tcl
export SCAN_CHAINS = core_clk 8 pclk 1

# PORT BUFFERS AND CLOCK ROOTS
# Each stands on the free site nearest its pin, searched up to this far from
# the core's edge in a row.
export PORT_BUFFER_REACH_UM = 3
export CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_L

# SPARES
# 13 by 3 bins of 18.9 x 20.0 um keep every cell in the open rows within
# 19.5 um of a group; bins with 100 or more unit and retire registers take two
# groups (Flip decoder specification, Spare cells).
export SPARE_PREFIX = spare_
export SPARE_COLUMNS = 13
export SPARE_ROWS = 3
export SPARE_DENSE_REGISTERS = 100
export SPARE_MERGE_UM = 6
export SPARE_EDGE_UM = 2
export SPARE_SEARCH_ROWS = 4
export SPARE_FLAVOUR = R

export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -corner_avoidance 2

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The constraints are passed again as FLOW_SDC_FILE, because the flow unsets
# SDC_FILE from this stage on.
export FLOW_SDC_FILE := $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR_PROJECT)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR_PROJECT)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of LVT buffers, which took the latest flop's clock at SS
# from 412 to 342 ps against the RVT family that it picks on its own. Only the
# root nets keep the double-spacing rule, because ruled nets took scarce M6
# tracks at group 3. The skew limit holds the routed tree under the 35 ps at
# SS of the specification. The builder keeps about 21 ps of it back for
# routing and may spend what is left on skew on purpose: with 30 ps it did, and
# the routed registers spread over 39.4 ps; with 25 ps nothing was left, the
# tree came out at 9 ps and the routed registers at 20.1 ps (run r22).
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only -max_skew 25 \
  -buf_list {$(CLOCK_BUFFERS)}
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 12 ps, so that the block keeps 4 to 6 ps in hand for
# the clock of the chip top, where a block's hold reads that much worse.
export HOLD_SLACK_MARGIN = 12

# GLOBAL ROUTE
# no overflow, setup within 2% of the period
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR_PROJECT)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR_PROJECT)/grt_check.tcl
export GRT_SETUP_FLOOR = -20

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR_PROJECT)/route.tcl

# ECO
# Setup is repaired on the routed layout up to 100 ps at the flow's own
# timing, which read the worst path 50 ps below the sign-off's in the first
# routed run with CORRECTED_BITS: weak drivers on long nets (an SDFHx1 and an
# INVx1 rebuffer with slews over 150 ps) left setup at SS at +63 ps.
export ECO_SETUP_MARGIN = 100
export ECO_HOLD_MARGIN = 10
# The gate-enable check asks 45 ps of hold at FF, and the ECO keeps 5 ps more
# for the wires of the cells that it adds.
export ECO_GATE_HOLD_MARGIN = 50
export ECO_GATE_HOLD_CELL = HB2xp67_ASAP7_75t_R
export ECO_REROUTE_REACH = 2

# FINISH
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
