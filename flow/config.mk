# Mikulov-SSC place and route settings, by stage of the flow
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = mikulov_ssc
export DESIGN_NICKNAME = mikulov_ssc
export PLATFORM = ihp-sg13g2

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
# FLOOR_CELL_AREA_UM2 is the trial estimate until RTL freeze, when it becomes
# the freeze netlist's cell area with scan.
export FLOOR_CELL_AREA_UM2 ?= 840000
export FLOOR_MACRO_WIDTH_UM = 702.83
export FLOOR_MACRO_HEIGHT_UM = 136.97
export FLOOR_MACRO_COUNT = 10
export FLOOR_UTILIZATION = 0.53
export FLOOR_UTILIZATION_MARGIN = 0.03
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
export SUPPLY_TAP_WIDTH_UM = 20
export SUPPLY_TAP_DEPTH_UM = 16

# Early drop estimate at the placement, with this activity on every input
export GRID_ACTIVITY = 0.2

# Placement
export PLACE_DENSITY = 0.62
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

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
