# 112.5 GBd grade of the partition: release 1.x's settings at a core_clk period of 853 ps,
# in release 1.x's die and core
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(dir $(lastword $(MAKEFILE_LIST)))../ffe_half/config.mk
export DESIGN_NICKNAME = ffe_half_g112
export CORE_PERIOD_PS = 853

# netlist: release 1.x's synthesis (runs/g112_measure.rst)
export VERILOG_FILES = $(PROJECT_DIR)/build/ffe_half_g112/synth.v

# floorplan: release 1.x's boxes, so that the outline and every pin stay where they are
export CORE_UTILIZATION =
export DIE_AREA = 0 0 52.015 126.798
export CORE_AREA = 1.08 1.08 50.922 125.55

# placement: every output reads both tables, so the main table shares the tap table's band,
# sized for their 154 um2 of registers at the placement density (runs/g112_layout.rst)
export TABLE_REGISTERS = u_tables.*_table\[*
export TABLE_BAND_ROWS = 60

# repair: the time comes from threshold voltage first
export SETUP_MOVE_SEQUENCE = vt_swap,unbuffer,swap

# spare cells: 2 x 6 clusters, so that with the scan swap's cell area they stay within 52.5% of
# the core (runs/g112_spares.rst)
export POST_GLOBAL_PLACE_TCL = $(GRADE_DIR)/post_global_place.tcl
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
export SPARE_GRID = 2 6
export SPARE_CLEARANCE = 1.0
export SPARE_CLOCK = core_clk
