# release 3.0's partition: release 1.x's settings at 903 ps in release 1.x's die and core, with the
# grade's spare clusters, and the cells off the bus path given back their spare slack as power
LP_HALF_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(dir $(lastword $(MAKEFILE_LIST)))../ffe_half/config.mk
export DESIGN_NICKNAME = ffe_half_lp
export CORE_PERIOD_PS = 903

export VERILOG_FILES = $(PROJECT_DIR)/build/ffe_half_lp/synth.v

# floorplan: release 1.x's boxes, so that the outline and every pin stay where they are
export CORE_UTILIZATION =
export DIE_AREA = 0 0 52.015 126.798
export CORE_AREA = 1.08 1.08 50.922 125.55

# spare cells: the grade's 2 x 6 clusters
export POST_GLOBAL_PLACE_TCL = $(LP_HALF_DIR)/../ffe_half_g112/post_global_place.tcl
export SPARE_GRID = 2 6
export SPARE_CLEARANCE = 1.0
export SPARE_CLOCK = core_clk

# power recovery once the tree is built, keeping the repair margins below
export POST_CTS_TCL = $(LP_HALF_DIR)/post_cts.tcl
export RECOVER_POWER_PERCENT = 100


# clock tree: the output registers' subtree as in release 1.x, the rest with buffers of at most
# eight times the drive, sink clusters driven by BUFx6f and a slew aim of 56 ps at the registers
export PRE_CTS_TCL = $(LP_HALF_DIR)/pre_cts.tcl
export CTS_MAIN_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 40 \
	-sink_clustering_buffer BUFx6f_ASAP7_75t_L -load_ratio 0.9
