# release 2.1's error insertion top, laid out again from its RTL with the mended register front
# end: the grade top's settings and spare clusters, in the same outline and pins
ERR_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ERR_TOP_DIR)/../txffe_g112/config.mk
export DESIGN_NICKNAME = txffe_g112_eco
export CORE_PERIOD_PS = 853
# the register port's reg_clk to core_clk bound of the mended front end, half the period
export REG_PORT_BOUND_PS = 420

export VERILOG_FILES = $(PROJECT_DIR)/build/txffe_g112_eco/synth.v
export POWER_SOURCES_FILE = $(PROJECT_DIR)/build/txffe_g112_eco/power_sources.toml
