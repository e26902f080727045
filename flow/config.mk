# Mallorca-DUC layout settings

# Floorplan
export CORE_UTILIZATION ?= 54
export CORE_ASPECT ?= 1.5
export CORE_WIDTH ?= 177.390
export CORE_HEIGHT ?= 118.260
export CORE_MARGIN ?= 2.16
export MACRO_WEST_GAP ?= 16
export MACRO_HALO ?= 1.0
export KEEPOUT_SIZE ?= 20
export TAP_DISTANCE ?= 25

# Power grid
export RAIL_PITCH ?= 0.54
export M5_STRAP_WIDTH ?= 0.12
export M5_STRAP_PITCH ?= 5.4
export TOP_STRAP_WIDTH ?= 1.6
export TOP_STRAP_PITCH ?= 10.8

# Routing
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export MIN_CLOCK_LAYER ?= M4
export ROUTING_ADJUSTMENT ?= 0.25

# Scan
export SCAN_CORE_CHAINS ?= 16
export SCAN_ENABLE_FANOUT ?= 64

# Placement
export PLACE_DENSITY ?= 0.62
export PLACE_SEED ?= 1

# Spare cells, a cluster on a grid of this pitch in um
export SPARE_PITCH ?= 26

# Clock tree and repair after it
export CTS_BUFFER_SIZES ?= 16f 24
export CTS_BUFFER_VT ?= L
export CTS_LEAF_BUFFER_SIZE ?= 12f
export CTS_CLUSTER_SIZE ?= 30
export CTS_CLUSTER_DIAMETER ?= 30
export CLOCK_GATE_CELL ?= ICGx3_ASAP7_75t_R
export SRAM_CLOCK_BUFFER_SIZES ?= 8 12f 16f 24
export SRAM_CLOCK_OFFSET ?= 30
export SRAM_CLOCK_AIM ?= 25
export SRAM_CLOCK_TOLERANCE ?= 10
export SRAM_TAP_REACH ?= 120
export SRAM_TAP_DEPTH ?= 1 2 3
export SRAM_STAGE_ESTIMATE ?= 60
export SRAM_WIRE_ESTIMATE ?= 0.6
export SETUP_MARGIN ?= 5
export HOLD_MARGIN ?= 10
export ROUTED_HOLD_MARGIN ?= 5

# Floorplan check, placed utilization of cells, taps and macros
export UTILIZATION_MIN ?= 52
export UTILIZATION_MAX ?= 60
