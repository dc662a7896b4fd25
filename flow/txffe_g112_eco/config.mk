# release 2.1's ECO on the grade base's routed top: the base's settings, for the final report
# and the GDS of the patched database
include $(dir $(lastword $(MAKEFILE_LIST)))../txffe_g112/config.mk
export DESIGN_NICKNAME = txffe_g112_eco
