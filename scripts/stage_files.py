#!/usr/bin/env python3
"""Print the hook files that a level's config.mk names under the given variables."""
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
print(" ".join(sorted(set(files))))
