#!/usr/bin/env python3
"""Print the hook files that a level's config.mk names under the given variables, with the files
that these source beside themselves (source [file join [file dirname [info script]] ...]), so that a
stage reruns when any of them changes.

A grade's config.mk includes its base level's (include $(GRADE_DIR)/../LEVEL/config.mk): the included
lines read $(FLOW_DIR) as the base level's folder, and so do the grade's lines after the include, which
set FLOW_DIR to it; $(GRADE_DIR) is the grade's own folder."""
import os
import re
import sys
from pathlib import Path

level_dir = Path(sys.argv[1])
wanted = set(sys.argv[2:])
assignment = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$")
inclusion = re.compile(r"^\s*include\s+(\S+)\s*$")
files = []


def read(config, folders):
    for line in config.read_text().splitlines():
        included = inclusion.match(line)
        if included:
            other = Path(os.path.normpath(included.group(1).replace("$(GRADE_DIR)", str(folders["GRADE_DIR"]))))
            if not other.is_file():
                sys.exit(f"stage_files: {config} includes {other}, which is missing")
            read(other, {"FLOW_DIR": other.parent, "GRADE_DIR": folders["GRADE_DIR"]})
            folders["FLOW_DIR"] = other.parent
            continue
        match = assignment.match(line)
        if not match or match.group(1) not in wanted:
            continue
        for word in match.group(2).split():
            for name, folder in folders.items():
                word = word.replace(f"$({name})", str(folder))
            if Path(word).is_file():
                files.append(os.path.normpath(word))


read(level_dir / "config.mk", {"FLOW_DIR": level_dir, "GRADE_DIR": level_dir})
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
