# release 3.0's top: release 1.x's settings at 903 ps around the revision's partition, with a gate
# in front of every SRAM clock pin, the grade's spare clusters, and power recovery after the tree
LP_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PARTITION_VIEWS = $(abspath $(LP_TOP_DIR)/../..)/build/ffe_half_lp/views
export PARTITION_GDS = $(abspath $(LP_TOP_DIR)/../..)/build/ffe_half_lp/final.gds
include $(LP_TOP_DIR)/../txffe/config.mk
export DESIGN_NICKNAME = txffe_lp
export CORE_PERIOD_PS = 903
# the register port's reg_clk to core_clk bound of the mended front end, half the period
export REG_PORT_BOUND_PS = 450

export VERILOG_FILES = $(PROJECT_DIR)/build/txffe_lp/synth.v
export POWER_SOURCES_FILE = $(PROJECT_DIR)/build/txffe_lp/power_sources.toml

# spare cells: the grade's 15 x 9 grid over the arm and the corridor
export POST_GLOBAL_PLACE_TCL = $(LP_TOP_DIR)/../txffe_g112/post_global_place.tcl
export SPARE_GRID = 15 9
export SPARE_CLEARANCE = 2.0
export SPARE_CLOCK = core_clk

# clock tree: each SRAM gate stands beside its macro and is hung on the register tree after it
# is built, in the place of release 1.x's SRAM clock buffer
export SRAM_GATE_CELL = ICGx2_ASAP7_75t_L
export SRAM_GATE_TAP_LEVEL = 2
export PRE_CTS_TCL = $(LP_TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LP_TOP_DIR)/post_cts.tcl
export RECOVER_POWER_PERCENT = 100

# clock tree: buffers of at most eight times the drive, sink clusters driven by BUFx6f rather
# than the library's pick (BUFx12f), and a slew aim of 56 ps at the registers rather than 37.5
export CTS_ARGS = -clk_nets {core_clk cap_clk reg_clk} -max_skew 40 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
	-sink_clustering_buffer BUFx6f_ASAP7_75t_L -load_ratio 0.9
