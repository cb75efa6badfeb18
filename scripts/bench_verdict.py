#!/usr/bin/env python3
"""Exit 0 only when a testbench log ends with BENCH PASS and holds no BENCH FAIL, as sign-off reads a run."""
import sys

path = sys.argv[1]
try:
    lines = [line.strip() for line in open(path, errors="replace") if line.strip()]
except OSError as error:
    sys.exit(f"bench: FAIL, no log ({error})")
if any(line.startswith("BENCH FAIL") for line in lines):
    sys.exit(f"bench: FAIL, the run printed BENCH FAIL (log {path})")
if not lines or lines[-1] != "BENCH PASS":
    sys.exit(f"bench: FAIL, the run did not end with BENCH PASS (log {path})")
print(f"bench: PASS ({path})")
