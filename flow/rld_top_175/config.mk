# 175 MHz speed grade of the top: release 1.2's settings of the top, with the grade's tile, and the
# grade's own settings below
GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
RLD_TILE_DIR = $(RLD_ROOT)/build/rld_tile_175/abstract
RLD_TILE_GDS = $(RLD_ROOT)/build/rld_tile_175/results/ihp-sg13g2/rld_tile/base/6_final.gds
include $(GRADE_DIR)/../rld_top/config.mk

# configuration copies and feeder selects copied near their loads where placed timing needs it, as
# at 150 MHz, each copy stitched into its chain behind its original
export PRE_CTS_TCL = $(GRADE_DIR)/pre_cts.tcl

