# 112.5 GBd grade of the top: release 1.1's RTL and release 1.x's settings at a core_clk period
# of 853 ps, around the grade's partition
GRADE_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PARTITION_VIEWS = $(abspath $(GRADE_TOP_DIR)/../..)/build/ffe_half_g112/views
export PARTITION_GDS = $(abspath $(GRADE_TOP_DIR)/../..)/build/ffe_half_g112/final.gds
include $(GRADE_TOP_DIR)/../txffe/config.mk
export DESIGN_NICKNAME = txffe_g112
export CORE_PERIOD_PS = 853

export VERILOG_FILES = $(PROJECT_DIR)/build/txffe_g112/synth.v
export POWER_SOURCES_FILE = $(PROJECT_DIR)/build/txffe_g112/power_sources.toml

# repair: the time comes from threshold voltage first
export SETUP_MOVE_SEQUENCE = vt_swap,unbuffer,swap

# spare cells over the arm and the corridor, every register within about 30 um of a cluster
export POST_GLOBAL_PLACE_TCL = $(GRADE_TOP_DIR)/post_global_place.tcl
export POST_CTS_TCL = $(GRADE_TOP_DIR)/post_cts.tcl
export SPARE_GRID = 15 9
export SPARE_CLEARANCE = 2.0
export SPARE_CLOCK = core_clk
