# 175 MHz speed grade of the top: release 1.2's settings of the top, with the grade's tile, and the
# grade's own settings below
GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
RLD_TILE_DIR = $(RLD_ROOT)/build/rld_tile_175/abstract
RLD_TILE_GDS = $(RLD_ROOT)/build/rld_tile_175/results/ihp-sg13g2/rld_tile/base/6_final.gds
include $(GRADE_DIR)/../rld_top/config.mk

# configuration copies and feeder selects copied near their loads where placed timing needs it, as
# at 150 MHz, each copy stitched into its chain behind its original
export PRE_CTS_TCL = $(GRADE_DIR)/pre_cts.tcl


# repair of the routed top
# The clock trim of grade top run 4 swung between rounds: a trim buffer sized up for a slew over
# 0.16 ns pulled its registers under the window, was sized down in the next round and up again, and
# the last round left the clk registers 0.285 ns apart by the trim's reading and 0.316 ns in flat
# timing (target 0.30). Aiming the trim at 0.20 ns (top run 5) swung the same way. The grade lets a
# trim buffer give its registers up to 0.20 ns of slew at the slow corner, about 0.125 ns at the
# typical corner against sign-off's 0.15 ns.
export ECO_CLOCK_MAX_SLEW = 0.20
