#!/usr/bin/env python3
"""Print the hook files that a level's config.mk names under the given variables, with the files
that these source beside themselves (source [file join [file dirname [info script]] ...]), so that a
stage reruns when any of them changes."""
import os
import re
import sys
from pathlib import Path

level_dir = Path(sys.argv[1])
wanted = set(sys.argv[2:])
assignment = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$")
files = []
for line in (level_dir / "config.mk").read_text().splitlines():
    match = assignment.match(line)
    if not match or match.group(1) not in wanted:
        continue
    for word in match.group(2).split():
        word = word.replace("$(FLOW_DIR)", str(level_dir))
        if Path(word).is_file():
            files.append(word)
sourced = re.compile(r"source \[file join \[file dirname \[info script\]\] ([^\]]+)\]")
pending = list(files)
while pending:
    path = Path(pending.pop())
    for match in sourced.finditer(path.read_text()):
        other = path.parent.joinpath(*match.group(1).split())
        name = os.path.normpath(other)
        if other.is_file() and name not in files:
            files.append(name)
            pending.append(name)
        elif not other.is_file():
            sys.exit(f"stage_files: {path} sources {other}, which is missing")
print(" ".join(sorted(set(files))))
