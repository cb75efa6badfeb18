# 175 MHz speed grade of the tile: release 1.2's settings of the tile, and the grade's own below
GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_DIR)/../rld_tile/config.mk
# the tile's scripts stand in its own folder, which the included settings name as FLOW_DIR
FLOW_DIR := $(abspath $(GRADE_DIR)/../rld_tile)

# configuration registers copied near their loads where placed timing needs it, each copy stitched
# into its chain behind its original
export PRE_CTS_TCL = $(GRADE_DIR)/pre_cts.tcl

# pins: every pin as in release 1.2's tile, so that the grade is a drop-in for it
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl
export RLD_PIN_LEF = $(abspath $(GRADE_DIR)/../../build/rld_tile/abstract/rld_tile.lef)
