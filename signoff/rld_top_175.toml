include = "signoff/rld_top.limits.toml"
patience = 3
design = "designs/rld_top_175.json"

# the top of the 175 MHz speed grade: the same function laid out again at 5.714 ns as a drop-in for the
# same place on the chip, with the grade's tile
[[goal]]
figure = "period_ns"
max = 5.714

[files]
synth = "build/rld_top_175/synth/synth.v"
def = "build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.def"
gds = "build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.gds"

[[macro]]
name = "rld_tile"
lef = "build/rld_tile_175/abstract/rld_tile.lef"
gds = "build/rld_tile_175/results/ihp-sg13g2/rld_tile/base/6_final.gds"
lib = { slow = "build/rld_tile_175/abstract/rld_tile_slow.lib", typical = "build/rld_tile_175/abstract/rld_tile_typ.lib", fast = "build/rld_tile_175/abstract/rld_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop of the top for its scan twin, stitches chains 16 to 21 by location to their scan ports and ties the test enable of every clock gate that synthesis added to scan_en"

[[allow]]
what = "latch"
names = ["scan_lockup_17"]
reason = "lockup latch where chain 17 passes from the free-running clk branch to the branch behind the root gate; it holds shift data for half a cycle against the skew between the two branches and is outside the functional logic"

[[allow]]
what = "constant_output"
names = ["pready"]
reason = "the APB slave never inserts wait states, so pready is tied high as the specification states"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register of the APB map is wider than 12 bits (COEF k and DEPTH), so the upper write data bits are never read"

# crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_busy", "u_control.done_request", "u_control.start_acknowledge", "u_regs.abort_request", "u_regs.done_acknowledge", "u_regs.start_request", "u_mbist.test_acknowledge", "u_mbist.test_done_request", "u_mbist.test_busy", "u_regs.test_request", "u_regs.test_done_acknowledge", "u_control.core_in_reset"]
reason = "the four-phase start and done handshakes of a brick and of a self-test, the abort level, and the core's busy, self-test and in-reset levels each cross through a two-flop rld_sync in the receiving clock; the in-reset level, which the core reset sets asynchronously, enters the first flop of u_regs.u_core_reset_sync and is used only after its second"

[[crossing]]
scheme = "qualified"
from = ["u_regs.coef", "u_regs.config_depth", "u_regs.config_mode"]
to = ["u_control.cfg_coef", "u_control.depth", "u_control.cfg_mode"]
reason = "the configuration is refused while a start is pending, so it is stable from the start request to its acknowledge; the core copies it into its shadow registers when its start synchronizer shows an accepted request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.window_error", "u_sequencer.companion_error", "u_control.aborted"]
to = ["u_regs.window_error", "u_regs.companion_error", "u_regs.aborted"]
reason = "the core holds its brick flags steady while done_request is high, and the pclk side copies them when its done synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_vector"]
to = ["u_regs.test_fail"]
reason = "the core holds the self-test's fail vector steady while its done request is high, and the pclk side copies it when its done synchronizer shows the request"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first", "u_apb_reset.second"]
modes = ["func"]
reason = "presetn asserts asynchronously and is released through the two-flop rld_reset_sync in pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every clear straight from the ports, and it changes a reset only with both clocks stopped"

[[mode]]
name = "func"
sdc = ["constraints/rld_top_175.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_top_175.shift.sdc"]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# budgets of the ports that the specification leaves to the implementation
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["win_t*", "cmp_t*", "out_t*"]
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# the project's own checks on the grade's top, each seen to fail on a deliberate fault
[[fault]]
name = "grade_latency_extra_stage"
patch = "tests/faults/latency_extra_stage.patch"
command = "make grade-check-latency"
says = "over the limit of 26"

[[fault]]
name = "grade_slow_exchange"
build = "python3 tests/faults/slow_exchange.py build/rld_tile_175/abstract/rld_tile_slow.spef"
command = "make grade-check-flat-timing FLAT_MODES=func"
says = "FAIL flat timing"
needs = ["build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.v", "build/rld_top_175/results/ihp-sg13g2/rld_top/base/5_route_slow.spef", "build/rld_top_175/results/ihp-sg13g2/rld_top/base/5_route_fast.spef", "build/rld_tile_175/results/ihp-sg13g2/rld_tile/base/6_final.v", "build/rld_tile_175/abstract/rld_tile_slow.spef", "build/rld_tile_175/abstract/rld_tile_fast.spef"]

[[fault]]
name = "grade_tm2_close_lines"
build = "python3 tests/faults/tm2_close_lines.py build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.gds"
command = "make grade-check-tm2"
says = "FAIL TopMetal2 spacing"
needs = ["build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.gds"]

[[fault]]
name = "grade_flow_unconstrained_output"
build = "sh tests/faults/flow_unconstrained_output.sh build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.sdc"
command = "make grade-check-flow FLOW_LEVELS=rld_top_175"
says = "check_setup: 1 unconstrained endpoints"
needs = ["build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.odb", "build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.sdc", "build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.spef", "build/rld_tile_175/abstract/rld_tile_slow.lib", "build/rld_tile_175/abstract/rld_tile_fast.lib"]

[[fault]]
name = "grade_pin_on_wrong_edge"
build = "sh tests/faults/pin_on_wrong_edge.sh build/rld_top_175/results/ihp-sg13g2/rld_top/base/3_place.def"
command = "make grade-check-floorplan"
says = "FAIL pin sides"
needs = ["build/rld_top_175/results/ihp-sg13g2/rld_top/base/3_place.def", "build/rld_tile_175/results/ihp-sg13g2/rld_tile/base/3_place.def", "build/rld_tile_175/results/ihp-sg13g2/rld_tile/base/2_floorplan.def"]

[[fault]]
name = "grade_xprop_unreset_netlist"
build = "python3 tests/faults/xprop_unreset_netlist.py build/rld_top_175/synth/synth.v"
command = "make grade-check-xprop-synth"
says = "xprop: synth: FAIL"
needs = ["build/rld_top_175/synth/synth.v", "build/rld_tile_175/synth/synth.v"]

[[fault]]
name = "grade_scan_enable_cut_top"
build = "sh tests/faults/scan_enable_cut.sh build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.v"
command = "make grade-check-scan-top"
says = "scan: rld_top: FAIL"
needs = ["build/rld_top_175/results/ihp-sg13g2/rld_top/base/6_final.v", "build/rld_tile_175/results/ihp-sg13g2/rld_tile/base/6_final.v"]

[[fault]]
name = "grade_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py build/rld_top_175/abstract/rld_top.lef"
command = "make grade-check-dropin"
says = "FAIL drop-in"
needs = ["build/rld_top_175/abstract/rld_top.lef", "build/rld_tile_175/abstract/rld_tile.lef"]

[[fault]]
name = "grade_bench_result_bit"
patch = "tests/faults/bench_result_bit.patch"
command = "make grade-sim TEST=registers"
says = "bench: FAIL"

[[fault]]
name = "grade_mbist_cells_grown"
build = "python3 tests/faults/mbist_cells_grown.py build/rld_top_175/synth/synth.v"
command = "make grade-check-mbist-cells"
says = "mbist-cells: FAIL"
needs = ["build/rld_top_175/synth/synth.v"]
