#!/usr/bin/env python3
"""Judge a level's layout flow at the last step that ran, from its logs, reports and database."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

# steps of the flow in order, each with the constraints it leaves
STEPS = [
    ("2_1_floorplan", "2_1_floorplan"),
    ("2_2_floorplan_macro", "2_1_floorplan"),
    ("2_3_floorplan_tapcell", "2_1_floorplan"),
    ("2_4_floorplan_pdn", "2_floorplan"),
    ("3_1_place_gp_skip_io", "2_floorplan"),
    ("3_2_place_iop", "2_floorplan"),
    ("3_3_place_gp", "2_floorplan"),
    ("3_4_place_resized", "2_floorplan"),
    ("3_5_place_dp", "3_place"),
    ("4_1_cts", "4_cts"),
    ("5_1_grt", "5_1_grt"),
    ("5_2_route", "5_1_grt"),
    ("5_3_fillcell", "5_route"),
    ("6_1_fill", "6_1_fill"),
    ("6_report", "6_final"),
]
DATABASE = {"2_4_floorplan_pdn": "2_floorplan", "3_5_place_dp": "3_place", "4_1_cts": "4_cts",
            "5_3_fillcell": "5_route", "6_report": "6_final"}
FIRST_WITH_TREE = "4_1_cts"
FIRST_ROUTED = "5_2_route"
NOT_FOUND = re.compile(r"\[WARNING (STA-\d+)\] (port|pin|instance|net|clock|cell|lib_cell|library) '([^']*)' not found")
EMPTY_LIST = re.compile(r"\[WARNING STA-0473\] (.*)")
FIELDS = {"setup", "unread_inputs", "placement", "macros", "supply_pins", "grid", "unrouted", "parasitics", "slack",
          "tns"}


# the build's layout stage that runs each step
STAGE = {"2_1_floorplan": "floorplan", "2_2_floorplan_macro": "floorplan", "2_3_floorplan_tapcell": "floorplan",
         "2_4_floorplan_pdn": "floorplan", "3_1_place_gp_skip_io": "place_gp_skip_io", "3_2_place_iop": "place_iop",
         "3_3_place_gp": "place_gp", "3_4_place_resized": "place_resized", "3_5_place_dp": "place_dp",
         "4_1_cts": "cts", "5_1_grt": "grt", "5_2_route": "route", "5_3_fillcell": "fill", "6_1_fill": "eco",
         "6_report": "final"}


def last_step(logs, stamps=None):
    """The last step of an unbroken run.

    With the build's stage stamps, a step counts while its stage finished after its inputs last
    changed, so a stage that make kept because its inputs' content was unchanged still counts, and
    one whose inputs changed after it ran ends the run. Without them, each log must be at least as
    new as the one before.
    """
    found = None
    newest = 0.0
    for step, _ in STEPS:
        log = os.path.join(logs, f"{step}.log")
        if not os.path.isfile(log):
            break
        if stamps:
            inputs = os.path.join(stamps, STAGE[step])
            done = inputs + ".done"
            if not (os.path.isfile(inputs) and os.path.isfile(done)):
                break
            if os.path.getmtime(done) < os.path.getmtime(inputs):
                break
        else:
            stamp = os.path.getmtime(log)
            if stamp < newest:
                break
            newest = stamp
        found = step
    return found


def metrics(logs, step):
    path = os.path.join(logs, f"{step}.json")
    if not os.path.isfile(path):
        return {}
    with open(path) as handle:
        return json.load(handle)


def read_pending(path):
    rows = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_summary(path):
    summary = {"setup": {}, "grid": {}, "slack": {}, "tns": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELDS:
                raise RuntimeError(f"{path} line {number} not understood: {line.strip()}")
            try:
                if kind == "setup":
                    summary["setup"][fields[1]] = int(fields[2])
                elif kind == "grid":
                    summary["grid"][fields[1]] = fields[2:]
                elif kind == "slack":
                    value = None if fields[3] == "none" else float(fields[3])
                    summary["slack"][(fields[1], fields[2])] = value
                elif kind == "tns":
                    summary["tns"][fields[1]] = float(fields[2])
                elif kind in ("macros",):
                    summary[kind] = [int(value) for value in fields[1:5]] + [fields[5:]]
                elif kind in ("supply_pins", "unrouted", "unread_inputs"):
                    summary[kind] = (int(fields[1]), fields[2:])
                else:
                    summary[kind] = fields[1:]
            except (IndexError, ValueError):
                raise RuntimeError(f"{path} line {number} not understood: {line.strip()}")
    for key in ("unread_inputs", "placement", "macros", "supply_pins", "parasitics"):
        if key not in summary:
            raise RuntimeError(f"{path} has no '{key}' line")
    return summary


def port_names(text):
    """Port names from a list such as 'pwdata[31:12] psel'."""
    names = set()
    for word in text.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if match:
            high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
            names.update(f"{match.group(1)}[{bit}]" for bit in range(low, high + 1))
        else:
            names.add(word)
    return names


def router_violations(reports):
    """Markers in the router's DRC reports, the newest first."""
    found = []
    paths = [os.path.join(reports, name) for name in ("6_eco_drc.rpt", "5_route_drc.rpt")]
    for path in sorted((p for p in paths if os.path.isfile(p)), key=os.path.getmtime, reverse=True):
        with open(path) as handle:
            lines = handle.read().splitlines()
        count = sum(1 for line in lines if line.startswith("violation type"))
        if count == 0 and any(line.strip() for line in lines):
            raise RuntimeError(f"{path} holds lines but no 'violation type' marker")
        found.append((path, count))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamps", help="the build's stage stamps; without them the logs' dates order the steps")
    parser.add_argument("--session", required=True, help="command that runs the database script")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--unread-inputs", default="", help="input ports that the design reads nowhere")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"flow check of {args.level}")
    print(f"  logs     {args.logs}")
    print(f"  reports  {args.reports}")
    if args.stamps:
        if not os.path.isdir(args.stamps):
            print(f"missing: {args.stamps}")
            print(f"FAIL flow {args.level}: no stage stamps")
            return 1
        print(f"  stamps   {args.stamps}")
    step = last_step(args.logs, args.stamps)
    if step is None:
        print(f"missing: {args.logs}/{STEPS[0][0]}.log")
        print(f"FAIL flow {args.level}: no step of the layout flow has run")
        return 1
    order = [name for name, _ in STEPS]
    index = order.index(step)
    database = os.path.join(args.results, f"{DATABASE.get(step, step)}.odb")
    if not os.path.isfile(database):
        database = os.path.join(args.results, f"{step}.odb")
    sdc_name = dict(STEPS)[step]
    sdc = os.path.join(args.results, f"{sdc_name}.sdc")
    spef = ""
    if index >= order.index("6_report"):
        spef = os.path.join(args.results, "6_final.spef")
    elif index >= order.index("5_3_fillcell"):
        candidate = os.path.join(args.results, "5_route.spef")
        if os.path.isfile(candidate) and os.path.getmtime(candidate) >= os.path.getmtime(database):
            spef = candidate
    print(f"  last step {step}: database {database}, constraints {sdc}" + (f", parasitics {spef}" if spef else ""))
    missing = [path for path in (database, sdc, spef) if path and not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing: {path}")
        print(f"FAIL flow {args.level}: the files of step {step} are missing")
        return 1

    problems = []
    pending = read_pending(args.pending)
    listed_used = set()

    def judge(key, failing, text):
        if not failing:
            return
        if key in pending:
            listed_used.add(key)
            print(f"  listed in {args.pending}: {key} ({pending[key]})")
            return
        problems.append(text)

    # constraints that match nothing, from every step's log so far
    unmatched = []
    for name in ["1_synth"] + order[:index + 1]:
        log = os.path.join(args.logs, f"{name}.log")
        if name == "1_synth" and not os.path.isfile(log):
            continue
        with open(log, errors="replace") as handle:
            for line in handle:
                match = NOT_FOUND.search(line)
                if match:
                    unmatched.append(f"{name}: {match.group(2)} '{match.group(3)}'")
                match = EMPTY_LIST.search(line)
                if match:
                    unmatched.append(f"{name}: {match.group(1).strip()}")
    print(f"\nconstraints matching nothing in the flow's logs: {len(unmatched)}")
    for entry in unmatched[:10]:
        print(f"  {entry}")
    if unmatched:
        problems.append(f"{len(unmatched)} constraint objects match nothing")

    # database session
    environment = dict(os.environ, ODB_FILE=database, SDC_FILE=sdc, SPEF_FILE=spef, SLOW_LIBS=args.slow_libs,
                       FAST_LIBS=args.fast_libs, PLATFORM_DIR=args.platform_dir, REPORT_DIR=args.out,
                       CLOCK_TREE_BUILT="1" if index >= order.index(FIRST_WITH_TREE) else "0",
                       ROUTED="1" if index >= order.index(FIRST_ROUTED) else "0")
    os.makedirs(args.out, exist_ok=True)
    summary_file = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary_file):
        os.unlink(summary_file)
    log = os.path.join(args.out, "session.log")
    print(f"\ndatabase session: {args.session}")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.session), env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    print(f"  {time.time() - start:.0f} s, log {log}")
    if status != 0:
        print(f"FAIL flow {args.level}: the database session ended with status {status} (see {log})")
        return 1
    try:
        summary = read_summary(summary_file)
    except (OSError, RuntimeError) as error:
        print(f"FAIL flow {args.level}: {error}")
        return 1

    print("\nconstraints (check_setup)")
    for flag, count in summary["setup"].items():
        print(f"  {flag.replace('_', ' ')}: {count}")
    count, names = summary["unread_inputs"]
    declared = port_names(args.unread_inputs)
    found = set(names)
    print(f"  input ports that drive nothing: {count}, {len(declared)} declared unread")
    if len(found) != count:
        problems.append(f"the session counted {count} unread input ports but named {len(found)}")
    if found - declared:
        problems.append(f"input ports drive nothing: {' '.join(sorted(found - declared))}")
    if declared - found:
        problems.append(f"input ports declared unread are read: {' '.join(sorted(declared - found))}")
    for flag in ("unconstrained_endpoints", "no_input_delay", "no_output_delay", "no_clock"):
        if summary["setup"].get(flag, 0):
            judge(f"flow_{flag}_{args.level}", True, f"check_setup: {summary['setup'][flag]} {flag.replace('_', ' ')}")

    print("\nplacement and macros")
    print(f"  check_placement: {' '.join(summary['placement'])}")
    if summary["placement"][0] != "pass":
        problems.append(f"check_placement: {' '.join(summary['placement'][1:])}")
    count, unplaced, outside, overlapping, names = summary["macros"]
    print(f"  macros: {count}, unplaced {unplaced}, outside the core {outside}, overlapping pairs {overlapping}")
    if unplaced or outside or overlapping:
        problems.append(f"illegal macros: {', '.join(names)}")

    print("\nsupplies")
    unconnected, names = summary["supply_pins"]
    print(f"  unconnected supply pins: {unconnected}")
    if unconnected:
        problems.append(f"{unconnected} supply pins unconnected, such as {', '.join(names)}")
    if not summary["grid"]:
        problems.append("no supply net in the database")
    for net, result in summary["grid"].items():
        print(f"  check_power_grid {net}: {' '.join(result)}")
        if result[0] != "pass":
            problems.append(f"supply net {net}: {' '.join(result[1:])}")

    if index >= order.index(FIRST_ROUTED):
        print("\nrouting")
        count, names = summary.get("unrouted", (None, []))
        if count is None:
            problems.append("the session did not count unrouted nets")
        else:
            print(f"  unrouted signal nets: {count}")
            if count:
                problems.append(f"{count} unrouted nets, such as {', '.join(names)}")
        try:
            markers = router_violations(args.reports)
        except (OSError, RuntimeError) as error:
            markers = []
            problems.append(str(error))
        route_metrics = metrics(args.logs, "5_2_route")
        counted = route_metrics.get("detailedroute__route__drc_errors")
        if counted is not None:
            print(f"  detailed route, last iteration: {counted} violations")
        if not markers:
            problems.append(f"no router DRC report in {args.reports}")
        for path, count in markers:
            print(f"  {path}: {count} violations")
        if markers:
            path, count = markers[0]
            if path.endswith("5_route_drc.rpt") and counted:
                count = max(count, int(counted))
            judge(f"flow_drc_{args.level}", count > 0, f"{count} router DRC violations in {path}")

    print(f"\nslack at {step} (ns; parasitics {' '.join(summary['parasitics'])})")
    flow_figures = metrics(args.logs, step)
    for key in sorted(flow_figures):
        if re.search(r"__timing__(setup|hold)__(ws|tns)$", key):
            print(f"  flow: {key} {flow_figures[key]:.3f}")
    worst = {"setup": None, "hold": None}
    for (corner, side), slack in sorted(summary["slack"].items()):
        print(f"  {corner} {side} WNS: {'no path' if slack is None else f'{slack:.3f}'}")
        if slack is not None and (worst[side] is None or slack < worst[side]):
            worst[side] = slack
    for side, total in summary["tns"].items():
        print(f"  {side} TNS: {total:.3f}")
    for side in ("setup", "hold"):
        figures = [worst[side]] if worst[side] is not None else []
        key = next((k for k in flow_figures if k.endswith(f"__timing__{side}__ws")), None)
        if key:
            figures.append(flow_figures[key])
        if not figures:
            problems.append(f"no {side} slack found")
            continue
        judge(f"flow_{side}_{args.level}", min(figures) < 0, f"{side} slack {min(figures):.3f} ns at {step}")

    for key in sorted(k for k in pending if k.startswith("flow_") and k.endswith(f"_{args.level}")):
        if key not in listed_used:
            print(f"  note: {args.pending} lists {key}, which no longer fails")

    print(f"\nreports in {args.out}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL flow {args.level}: {len(problems)} problems at {step}")
        return 1
    print(f"PASS flow {args.level}: clean at {step}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
