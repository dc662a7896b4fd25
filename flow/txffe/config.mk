export DESIGN_NAME = txffe
export PLATFORM = asap7

TXFFE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TXFFE_DIR)/../..)
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/txffe/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/txffe.sdc
# core_clk's func period in ps, which the constraints take
export CORE_PERIOD_PS = 903

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# macros: the partition's abstract and corner views, and the SRAMs
# The SRAMs have a typical view only, so it serves both corners.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/ffe_half/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/ffe_half.lef
export PARTITION_GDS ?= $(PROJECT_DIR)/build/ffe_half/final.gds
SRAMS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
SRAM_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_LEFS = $(PARTITION_LEF) $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/ffe_half_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES += $(PARTITION_VIEWS)/ffe_half_fast.lib $(SRAM_LIBS)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The die follows from the partition outline: eight partitions and seven channels wide
# after the left margin, and the corridor above them ends at 55% of the die height.
export CORE_MARGIN = 1.08
export LEFT_MARGIN = 10.0
export CHANNEL_WIDTH = 5.0
export CORRIDOR_HEIGHT = 27.0
export NOTCH_WIDTH = 0.40
export NOTCH_HEIGHT = 0.45
OUTLINE := $(shell tclsh $(TXFFE_DIR)/outline.tcl $(PARTITION_LEF) $(CORE_MARGIN) $(LEFT_MARGIN) \
	$(CHANNEL_WIDTH) $(CORRIDOR_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT))
export DIE_AREA = $(wordlist 1,12,$(OUTLINE))
export CORE_AREA = $(wordlist 13,24,$(OUTLINE))
export PARTITION_FIRST_X = $(word 25,$(OUTLINE))
export PARTITION_PITCH = $(word 26,$(OUTLINE))
export POST_FLOORPLAN_TCL = $(TXFFE_DIR)/floorplan.tcl
export SYNC_REGISTERS = *sync.stage*
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# power grid
export PDN_TCL = $(TXFFE_DIR)/pdn.tcl
export POST_PDN_TCL = $(TXFFE_DIR)/bump_sources.tcl
export POWER_SOURCES_FILE = $(PROJECT_DIR)/build/txffe/power_sources.toml

# routing layers: M7 for the top's signals, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The lane logic under the SRAM pin channels overflowed global routing at 0.50 and 0.40.
export PLACE_DENSITY = 0.32
export POST_GLOBAL_PLACE_TCL = $(TXFFE_DIR)/post_global_place.tcl
export SCAN_OUT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# clock tree
export TRUNK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -clk_nets {core_clk cap_clk reg_clk} -max_skew 40 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export PRE_CTS_TCL = $(TXFFE_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TXFFE_DIR)/post_cts.tcl
export TXFFE_SDC = $(PROJECT_DIR)/constraints/txffe.sdc

# repair
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# final report
# The drop is analysed at sign-off from the bumps, so the flow's own analysis of the
# M8 and M9 mesh, which has no resistance in the platform, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

export SKIP_REPORT_METRICS = 1
