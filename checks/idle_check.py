import argparse
import os
import re
import shlex
import subprocess
import sys
import time

LIMIT_PCT = 15.0
WINDOW_FIGURES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")


def fail(message):
    print(f"idle: FAIL, {message}")
    sys.exit(1)


def run(name, command, log, timeout):
    print(f"idle: {name}: ran {command}")
    start = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name} timed out after {timeout} s (log {log})")
    text = open(log, errors="replace").read()
    print(f"idle: {name}: exit code {code} after {time.time() - start:.0f} s (log {log})")
    if code != 0:
        fail(f"{name} ended with exit code {code} (log {log})")
    return text


def figures(text):
    return dict((name, value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))


def read_list(path):
    try:
        lines = [line for line in open(path).read().split("\n") if line]
    except OSError:
        fail(f"{path} missing")
    for line in lines:
        if not line.startswith(("+", "-")):
            if not os.path.exists(line):
                fail(f"{line} missing")
            print(f"idle: read {line}")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-files", required=True)
    parser.add_argument("--gate-files", required=True)
    parser.add_argument("--simulate", required=True, help="command with {files} and {more}")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--activity", required=True, help="options with {saif}, {scope} and {from_ps}")
    parser.add_argument("--stop", required=True, help="options with {stop_ns}")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script, with {script}")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--stdcell-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--cell-models", action="append", required=True)
    parser.add_argument("--estimate", default="", help="why the figure is an estimate")
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    for path in (arguments.top_netlist, arguments.tile_netlist, arguments.tile_spef, arguments.stdcell_lib,
                 arguments.sram_lib, arguments.top_spef or arguments.top_netlist):
        if not os.path.exists(path):
            fail(f"{path} missing")
        print(f"idle: read {path}")
    if arguments.estimate:
        print(f"idle: ESTIMATE, {arguments.estimate}")

    # window of the workload from the RTL, which the netlist must repeat cycle for cycle
    read_list(arguments.rtl_files)
    rtl = figures(run("workload on the RTL",
                      arguments.simulate.format(files=arguments.rtl_files, more=""),
                      f"{work}/workload_rtl.log", 600))
    for name in WINDOW_FIGURES:
        if name not in rtl:
            fail(f"the workload printed no FIGURE {name}")
    window = dict((name, float(rtl[name])) for name in WINDOW_FIGURES)
    print("idle: window " + ", ".join(f"{name} {window[name]:.1f}" for name in WINDOW_FIGURES))
    if not window["busy_start_ns"] < window["busy_end_ns"] <= window["idle_start_ns"] < window["idle_end_ns"]:
        fail("busy and idle windows out of order")

    read_list(arguments.gate_files)
    saif = {}
    written = {}
    for name, start, stop in (("busy", window["busy_start_ns"], window["busy_end_ns"]),
                              ("idle", window["idle_start_ns"], None)):
        saif[name] = f"{work}/{name}_nets.saif"
        if os.path.exists(saif[name]):
            os.remove(saif[name])
        more = arguments.netlist_options + " " + arguments.activity.format(
            saif=saif[name], scope="rld_top_tb.dut", from_ps=int(round(start * 1000)))
        if stop is not None:
            more += " " + arguments.stop.format(stop_ns=stop)
        text = run(f"workload on the netlists, {name} window",
                   arguments.simulate.format(files=arguments.gate_files, more=more), f"{work}/workload_{name}.log", 1800)
        if "BENCH FAIL" in text:
            fail(f"the workload failed on the netlists in the {name} run")
        if stop is None:
            gate = figures(text)
            if "BENCH PASS" not in text:
                fail("the workload did not pass on the netlists")
            for figure, value in rtl.items():
                if gate.get(figure) != value:
                    fail(f"FIGURE {figure} is {gate.get(figure)} on the netlists and {value} on the RTL")
            print("idle: the netlists repeat the RTL's workload figures")
        if not os.path.exists(saif[name]):
            fail(f"no activity written for the {name} window")

        pins = f"{work}/{name}_pins.saif"
        command = [sys.executable, os.path.join(os.path.dirname(__file__), "saif_pins.py"), "--saif", saif[name],
                   "--scope", "rld_top_tb.dut", "--top", "rld_top", "--netlist", arguments.top_netlist,
                   "--netlist", arguments.tile_netlist, "--out", pins]
        for model in arguments.cell_models:
            command += ["--cells", model]
        result = subprocess.run(command, capture_output=True, text=True)
        sys.stdout.write(result.stdout + result.stderr)
        if result.returncode != 0:
            fail(f"activity of the {name} window not turned into pin activity")
        duration = float(re.search(r"duration ([\d.]+) ns", result.stdout).group(1))
        written[name] = int(re.search(r"(\d+) pins with activity", result.stdout).group(1))
        expected = (stop if stop is not None else window["idle_end_ns"]) - start
        if duration < expected - 1.0 or duration > expected + 500.0:
            fail(f"the {name} activity covers {duration:.1f} ns, expected {expected:.1f} ns")
        saif[name] = pins

    environment = dict(os.environ, STDCELL_LIB=arguments.stdcell_lib, SRAM_LIB=arguments.sram_lib,
                       TILE_NETLIST=arguments.tile_netlist, TILE_SPEF=arguments.tile_spef,
                       TOP_NETLIST=arguments.top_netlist, TOP_SPEF=arguments.top_spef,
                       BUSY_SAIF=saif["busy"], IDLE_SAIF=saif["idle"], REPORT_DIR=work)
    script = os.path.join(os.path.dirname(__file__), "idle_power.tcl")
    command = arguments.timer.format(script=script)
    print(f"idle: power at the slow corner: ran {command}")
    with open(f"{work}/power.log", "w") as out:
        try:
            code = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT, env=environment,
                                  timeout=1200).returncode
        except subprocess.TimeoutExpired:
            fail(f"the power analysis timed out (log {work}/power.log)")
    text = open(f"{work}/power.log").read()
    annotated = [int(count) for count in re.findall(r"Annotated (\d+) pin activities", text)]
    power = dict((match[0], [float(value) for value in match[1:]])
                 for match in re.findall(r"^idle: power (\w+) total_mw (\S+) macro_mw (\S+) pad_mw (\S+)$", text, re.M))
    if code != 0 or set(power) != {"busy", "idle"}:
        fail(f"the power analysis gave no result, exit code {code} (log {work}/power.log)")
    print(f"idle: pin activities annotated: {', '.join(str(count) for count in annotated)}")
    if len(annotated) != 2 or min(annotated) < 0.99 * max(written.values()):
        fail(f"the timer annotated {annotated} of {written['busy']} and {written['idle']} pins")

    command = [sys.executable, os.path.join(os.path.dirname(__file__), "power_breakdown.py"),
               "--table", f"{work}/power_busy_instances.tsv", "--out", f"{work}/power_breakdown.txt"]
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail("the full-load power was not broken down by level and kind of cell")

    busy_total, busy_macro, busy_pad = power["busy"]
    idle_total, idle_macro, idle_pad = power["idle"]
    busy_cells = busy_total - busy_macro - busy_pad
    ratio = 100.0 * idle_total / busy_cells
    print(f"idle: busy {busy_total:.3f} mW ({busy_macro:.3f} mW in SRAMs), idle {idle_total:.3f} mW"
          f" ({idle_macro:.3f} mW in SRAMs)")
    print(f"FIGURE idle_power_mw {idle_total:.3f}")
    print(f"FIGURE busy_cell_power_mw {busy_cells:.3f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    note = f" (estimate: {arguments.estimate})" if arguments.estimate else ""
    if ratio > LIMIT_PCT:
        fail(f"idle power is {ratio:.2f}% of full-load cell power, over the limit of {LIMIT_PCT:.0f}%{note}")
    print(f"idle: PASS, idle power {ratio:.2f}% of full-load cell power, limit {LIMIT_PCT:.0f}%{note}")


if __name__ == "__main__":
    main()
