# Mikulov-SSC place and route settings, by stage of the flow
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = mikulov_ssc
export DESIGN_NICKNAME = mikulov_ssc
export PLATFORM = ihp-sg13g2
include $(FLOW_DIR)/../tools/flow_tools.mk

# Netlist and constraints
export FLOW_NETLIST ?= $(FLOW_DIR)/../build/synth/mikulov_ssc.v
export FLOW_SDC ?= $(FLOW_DIR)/../build/synth/mikulov_ssc.sdc
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# SRAM views, in both timing corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
# The core holds the cells and the ten macros at the planned utilization.
# FLOOR_CELL_AREA_UM2 is the RTL-freeze netlist's cell area with scan.
export FLOOR_CELL_AREA_UM2 ?= 878404
export FLOOR_MACRO_WIDTH_UM = 702.83
export FLOOR_MACRO_HEIGHT_UM = 136.97
export FLOOR_MACRO_COUNT = 10
export FLOOR_UTILIZATION = 0.53
# The placed and routed cells may pass the plan by the margin. 1.0 to 1.5
# kept 3 points and ended at 55.3% to 55.8%. At 6.25 ns the repair, the hold
# padding and the retimed registers add about 73,000 um2 in the same outline,
# which routes with no violation at 57.4% (run 039), so 2.0 keeps 5 points.
export FLOOR_UTILIZATION_MARGIN = 0.05
export FLOOR_ASPECT = 1.5
export FLOOR_MARGIN_UM = 22.68

FLOOR_MACRO_AREA_UM2 := $(shell awk 'BEGIN { printf "%.2f", $(FLOOR_MACRO_COUNT) * $(FLOOR_MACRO_WIDTH_UM) * $(FLOOR_MACRO_HEIGHT_UM) }')
FLOOR_OUTLINE_ARGS = --cell-area $(FLOOR_CELL_AREA_UM2) --macro-area $(FLOOR_MACRO_AREA_UM2) \
  --utilization $(FLOOR_UTILIZATION) --aspect $(FLOOR_ASPECT) --margin $(FLOOR_MARGIN_UM)
export DIE_AREA := $(shell python3 $(FLOW_DIR)/outline.py $(FLOOR_OUTLINE_ARGS) die)
export CORE_AREA := $(shell python3 $(FLOW_DIR)/outline.py $(FLOOR_OUTLINE_ARGS) core)

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Metal revision cells: dont_touch before the floorplan's dead-logic removal
# and tie repair, and fixed in one row before detailed placement
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_keep.tcl
export REVISION_CELLS = *revision_bit_*
export REVISION_NETS = *metal_revision*
export REVISION_BITS = 8

# Macros: channels between stacked macros whose pins face each other, and the
# street between the two columns. The street and the output channel were
# widened from 100 and 80 um at trial placement (runs/002).
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export FLOOR_CHANNEL_UM = 80
export FLOOR_OUTPUT_CHANNEL_UM = 120
export FLOOR_STREET_UM = 120
export FLOOR_HALO_UM = 10
export FLOOR_MOUTH_UM = 30
export MACRO_PLACE_HALO = 0 0

# Rows and power grid
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export PDN_MESH_PITCH_UM = 30
export PDN_MESH_WIDTH_UM = 6
export PDN_FEED_WIDTH_UM = 9
export PDN_RAIL_VIA_COLUMNS = 6
export PDN_SRAM_WIDTH_UM = 3
export PDN_SRAM_PITCH_UM = 27
export PDN_SRAM_OFFSET_UM = 5
# The VDD and VSS pads of a tap sit on neighbouring straps, half a pitch
# apart, so a pad is kept narrower than that less the TopMetal2 spacing of
# 2 um. At 20 um the two pads overlapped and shorted.
export SUPPLY_TAP_WIDTH_UM = 12
export SUPPLY_TAP_DEPTH_UM = 16

# Early drop estimate at the placement, with this activity on every input
export GRID_ACTIVITY = 0.2

# Placement
# The read capture flops sit FIRM beside their macro's DOUT pins before
# global placement, port B in the nearest row and port A in the next.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_place.tcl
export CAPTURE_PORTS = B A
export PLACE_DENSITY = 0.62
# The global placer's seed. The clock tree and the repair that a draw leads to
# set the power within about 1.2 mW, and the spare reach, the revision ties'
# keep-outs, the skew and the setup goal each fail in some draws: of nineteen
# draws of release 2.3's netlist, draw 11 alone passes every check but the
# setup goal, which one path missed by 0.003 ns before the resizes of
# flow/eco_resize.txt (run 059).
export GLOBAL_PLACEMENT_ARGS = -random_seed 11
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_release.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_DOMAINS = reg_clk core_clk
export SCAN_SYNC_PORTS = core_rst_n reg_rst_n
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TIE_CELL = sg13g2_tiehi L_HI
export SCAN_LEAF_BUFFER = sg13g2_buf_4
export SCAN_TRUNK_BUFFER = sg13g2_buf_8
export SCAN_FANOUT = 8

# Spare cell groups, before detailed placement. Every logic cell is to have
# a group within SPARE_REACH_UM. The lattice's diamonds of SPARE_RADIUS_UM
# tile the core, and the rest of the reach absorbs the legalizer's moves and
# a group's own extent. The sites cover the macros' and the block's signal
# pins as well as the logic, for the cells that repairs and the clock trunk
# add later. Every group has a flop and gate on the first of
# SPARE_CLOCKS, and one on each other clock that has a register within the
# reach. Each tie cell drives at most the library's fanout limit of 8.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_setup.tcl
export SPARE_REACH_UM = 150
export SPARE_RADIUS_UM = 130
export SPARE_KEEP_MARGIN_UM = 40
export SPARE_ROW_PITCH_UM = 130
export SPARE_POINT_PITCH_UM = 260
export SPARE_MIN_SHARE = 0.015
export SPARE_CELLS = sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_CLOCK_GATE = sg13g2_slgcp_1
export SPARE_CLOCKS = core_clk reg_clk
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI
export SPARE_TIE_FANOUT = 8
export SPARE_GROUP_ROWS = 3

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# core_clk gets a buffer at its port and a trunk of dont_touch buffers to the
# sink centroid, set up ahead of the tree builder. The macros' clock pins get a
# negative latency there, which the tree builder builds as skew, so that they
# lead the flops by CLOCK_MACRO_LEAD_NS. The skew bound counts the tree alone,
# without that lead. With 0.23 ns of lead the routed layout's skew with
# derates came to 0.68 to 0.70 ns, because the registers of the macro strips
# end later than the tree builder's estimate (run 031).
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_STEP_UM = 400
export CLOCK_TRUNK_LAYERS = Metal3-Metal4
export CLOCK_LAYERS = Metal3-Metal5
export CLOCK_TRUNK_RULE_LAYERS = Metal1:Metal5
export CLOCK_MACRO_LEAD_NS = 0.30
export CLOCK_SKEW_BOUND_NS = 0.15
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -apply_ndr none $(CLOCK_TREE_TOOL_ARGS)

# Spare clock gates join the built tree after it, on a net with fewer loads
# than the fanout limit, so that their flops arrive SPARE_CLOCK_MARGIN_NS or
# more inside the earliest sink and the latest register of their clock
# (flow/spare_clocks.tcl). With a window of 0.25 ns before the median and
# 0.05 ns after it, spare flops were the earliest and latest sinks and added
# 0.05 ns of skew with derates. A gate joins directly within
# SPARE_CLOCK_JOIN_UM of a pin of the net and through a buffer or delay cell
# of its own up to SPARE_CLOCK_REACH_UM, or farther where no net within reach
# fits. A wire beyond the reach counts SPARE_CLOCK_WIRE_NS_PER_UM more, as
# much as such wires gained from the estimate to the routed layout (0.13 ns
# on 426 um).
export SPARE_CLOCK_FANOUT = 8
export SPARE_CLOCK_JOIN_UM = 60
export SPARE_CLOCK_REACH_UM = 150
export SPARE_CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export SPARE_CLOCK_WIRE_NS_PER_UM = 0.0003
# An inverted tree net takes a gate through an inverter of its own. On the
# 2.0 reg_clk tree the gate adds 0.14 ns, so its clock pin must see the edge
# at about 0.41 ns. The root net arrives at 0.29 ns and the fastest buffer
# there added 0.18 ns, which put every flop 0.075 ns or more late, while the
# leaves arrive at 0.56 ns. An inverter on a second-level net (0.36 ns,
# inverted) lands the flops at the registers.
export SPARE_CLOCK_INVERTERS = sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1
# A flop still early after the rounds has its join cell stepped through this
# list, slowest last. On the reg_clk tree buf_2 left the flops 0.08 to 0.11 ns
# early and dlygate4sd1 made them 0.06 to 0.18 ns late, hence buf_1 between.
export SPARE_CLOCK_TRIM_BUFFERS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
  sg13g2_dlygate4sd3_1
# The margin also covers the routed wires' growth over the estimate, which
# is larger for the registers of the macro strips than for the spare flops
# among the logic. With 0.04 ns the earliest spare flop ended 0.23 ns ahead of
# the median register after routing and set the skew with derates.
export SPARE_CLOCK_MARGIN_NS = 0.10
# On a tree whose registers arrive within a few picoseconds, as reg_clk's, a
# spare flop may stand this far ahead of the median at most. With 0.05 ns a
# flop 0.049 ns early on the estimate ended 0.088 ns ahead of the earliest
# routed register (run 054).
export SPARE_CLOCK_EARLY_NS = 0.02
export SPARE_CLOCK_ROUNDS = 10

# Timing repair after the tree, against the port budgets that sign-off reads
# from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export REPAIR_SDC_FILE = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 0.1
# The repairs after the tree and after global route work every path under
# this margin, which covers the 5% margin of the period and part of what the
# routed wires add to the estimate
export SETUP_SLACK_MARGIN = 0.35

# Each read capture lane is clocked CAPTURE_CLOCK_LAG_NS after its macro,
# by delay cells in front of its clock gate, bounded by the latest register's
# arrival (flow/capture_clock.tcl). The delays are the cells' slow-corner
# delays into one gate pin, which pick the cell; each is measured after it
# goes in. With 0.25 ns the reads of the port gates' layout read 0.296 ns at
# sign-off. Behind a port gate the delay cells toggle only on reads.
export CAPTURE_CLOCK_LAG_NS = 0.35
# A lane clocked late takes its time from the BIST collar's compare, which
# gathered the lanes of a whole macro edge in one cycle (at 0.08 ns past the
# latest register it missed by 0.38 ns, run 035). The collar has compared
# lane by lane a cycle later since 2.0 (3.5 ns of slack after the tree in
# 2.1's review), so a lane may end up to 0.05 ns past the latest register.
export CAPTURE_CLOCK_ROOM_NS = 0.05
export CAPTURE_CLOCK_OVERSHOOT_NS = 0.05
export CAPTURE_CLOCK_CELLS = sg13g2_buf_2 0.07 sg13g2_buf_1 0.10 sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd2_1 0.40 \
  sg13g2_dlygate4sd3_1 0.62
export CAPTURE_CLOCK_ROUNDS = 4

# Crossings from reg_clk into core_clk get their hold padding at the
# launching register's output ahead of the repair (flow/crossing_hold.tcl).
# The target lies above the repair's margin so that the repair after global
# route, on longer wires, finds nothing left to pad on the shared logic. A
# launching pin whose setup slack is under CROSSING_SETUP_KEEP_NS gets none.
export CROSSING_HOLD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
export CROSSING_HOLD_SMALL_NS = 0.12
export CROSSING_HOLD_TARGET_NS = 0.15
export CROSSING_SETUP_KEEP_NS = 1.5
# Slow-corner delays of the two cells as run 029 read them (0.216 and 0.619 ns)
export CROSSING_HOLD_SLOW_DELAYS = 0.25 0.65
export CROSSING_HOLD_ROUNDS = 6

# Global route
# The adjustments take capacity off the lower layers, which the pins and the
# rails crowd, so that detailed routing has room there. They are set at the
# global route only, because the placer would read them as crowding. The
# street carries the channels' traffic north-south on Metal2 and Metal4 and
# into the east column on Metal3, and overflowed at the channel mouths with
# more taken off these layers.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.4 Metal4 0.1 Metal5 0.15

# At 1 the hold pass of the repair pads only the ends that miss
# HOLD_SLACK_MARGIN. At 0 it also pads ends that meet the margin narrowly, up
# to about 0.2 ns of slack. On release 2.0's stage rebuilt up to its repair
# that took 362 hold cells against 59 (run 045). Routed and signed off at 1,
# release 2.0's layout kept hold at every corner (0.032 ns fast, 0.036 ns at
# 0) with 652 padding cells instead of 977 (run 046).
export ROUTE_HOLD_MISSED_ONLY ?= 1

# Detailed route, antennas and fill. Decap cells break rule M1.b, so the rows
# are filled with plain fill cells.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final layout
# The extraction takes the via resistances of the technology LEF, not those
# of the platform's RC settings, which are a tenth of them (run 049).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_vias.tcl
# The extraction rules give one capacitance. The slow corner is read with
# 12% more and the fast one with 12% less, as the max and min RC corners.
export RC_CORNER_SCALES = slow 1.12 typ 1.0 fast 0.88

# Hand-off views: the abstract blocks every layer that the block uses
export ABSTRACT_LEF_ARGS = -bloat_occupied_layers
