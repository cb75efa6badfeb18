#!/usr/bin/env python3
"""Print the lines of a level's config.mk that set the named variables.

Patterns use make's '%' as the wildcard. With --without, print every other
setting instead. Continued lines are joined, so a stamp sees whole settings.
A grade's config.mk includes its base level's (include $(GRADE_DIR)/../LEVEL/config.mk),
whose lines are read in place of the include, so that a grade's stage sees both.
"""
import os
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
inclusion = re.compile(r"^\s*include\s+(\S+)\s*$")


def lines(path):
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        included = inclusion.match(line)
        if included:
            other = Path(os.path.normpath(included.group(1).replace("$(GRADE_DIR)", str(config.parent))))
            if not other.is_file():
                sys.exit(f"stage_settings: {path} includes {other}, which is missing")
            yield from lines(other)
        else:
            yield line


for line in lines(config):
    match = assignment.match(line)
    if not match:
        continue
    named = any(pattern.match(match.group(1)) for pattern in patterns)
    if named != without:
        print(" ".join(line.split()))
