#!/usr/bin/env python3
"""Print the lines of a level's config.mk that set the named variables.

Patterns use make's '%' as the wildcard. With --without, print every other
setting instead. Continued lines are joined, so a stamp sees whole settings.
"""
import re
import sys
from pathlib import Path

args = sys.argv[1:]
config = Path(args.pop(0))
without = bool(args) and args[0] == "--without"
if without:
    args.pop(0)
patterns = [re.compile(re.escape(word).replace("%", ".*") + "$") for word in args]
assignment = re.compile(r"^\s*(?:export\s+)?([A-Za-z0-9_]+)\s*(?:[?:+]|::)?=")

text = config.read_text().replace("\\\n", " ")
for line in text.splitlines():
    match = assignment.match(line)
    if not match:
        continue
    named = any(pattern.match(match.group(1)) for pattern in patterns)
    if named != without:
        print(" ".join(line.split()))
