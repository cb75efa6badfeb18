import argparse
import re
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=1200.0)
    parser.add_argument("--reads", action="append", default=[], help="a file list or input that must exist")
    parser.add_argument("--passes", required=True, help="regular expression of the step's own pass line")
    parser.add_argument("--show", default=r"^(FIGURE |scan: |xprop: |latency: |idle: |saif_pins: )",
                        help="lines of the log to repeat")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    print(f"{arguments.name}: ran {' '.join(command)}")
    for path in arguments.reads:
        try:
            lines = open(path).read().split("\n")
        except OSError:
            print(f"{arguments.name}: FAIL, {path} missing")
            sys.exit(1)
        listed = [line for line in lines if line and not line.startswith(("+", "-"))] if path.endswith(".f") else []
        print(f"{arguments.name}: read {path}" + (f" ({len(listed)} files)" if listed else ""))
        for item in listed:
            try:
                open(item).close()
            except OSError:
                print(f"{arguments.name}: FAIL, {item} missing")
                sys.exit(1)
            print(f"{arguments.name}:   {item}")

    start = time.time()
    with open(arguments.log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as problem:
            print(f"{arguments.name}: FAIL, cannot run: {problem}")
            sys.exit(1)
    seconds = time.time() - start

    show = re.compile(arguments.show)
    passes = re.compile(arguments.passes)
    passed = False
    for line in open(arguments.log, errors="replace"):
        line = line.rstrip("\n")
        if show.search(line):
            print(line)
        if passes.search(line):
            passed = True

    if code is None:
        print(f"{arguments.name}: FAIL, time-out after {arguments.timeout:.0f} s (log {arguments.log})")
        sys.exit(1)
    if code != 0 or not passed:
        reason = f"exit code {code}" if code != 0 else "no pass line"
        print(f"{arguments.name}: FAIL, {reason} after {seconds:.0f} s (log {arguments.log})")
        sys.exit(1)
    print(f"{arguments.name}: PASS in {seconds:.0f} s (log {arguments.log})")


if __name__ == "__main__":
    main()
