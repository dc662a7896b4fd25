export DESIGN_NAME = ffe_half
export PLATFORM = asap7

export FFE_HALF_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FFE_HALF_DIR)/../..)
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/ffe_half/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ffe_half.sdc
# core_clk's func period in ps, which the constraints take
export CORE_PERIOD_PS = 903

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# output registers, along the bottom edge
export OUTPUT_REGISTERS = out\[*\].u_sample.sample\[*
export OUTPUT_BAND_ROWS = 20

# tap table registers, in a band at the middle of the top edge
export TABLE_REGISTERS = u_tables.tap_table\[*
export TABLE_BAND_WIDTH = 16
export TABLE_BAND_ROWS = 90

# fixed cells of the bus and of fwd_clk
export OUTPUT_REGISTER_CELL = SDFHx4_ASAP7_75t_L
export OUTPUT_INVERTER_CELL = INVx3_ASAP7_75t_L
export OUTPUT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export FWD_GATE_CELL = ICGx1_ASAP7_75t_R

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 2.5
export CORE_MARGIN = 1.08
export SCAN_CHAINS = 4
export PRE_FLOORPLAN_TCL = $(FFE_HALF_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FFE_HALF_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FFE_HALF_DIR)/pins.tcl
export PDN_TCL = $(FFE_HALF_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FFE_HALF_DIR)/post_global_place.tcl

# clock tree
export OUTPUT_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 40
export PRE_CTS_TCL = $(FFE_HALF_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FFE_HALF_DIR)/post_cts.tcl
export FFE_HALF_SDC = $(PROJECT_DIR)/constraints/ffe_half.sdc

# repair
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

export SKIP_REPORT_METRICS = 1
