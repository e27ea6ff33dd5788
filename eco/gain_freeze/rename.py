#!/usr/bin/env python3
"""Gives the patched synthesis netlist's unnamed registers the names of their twins in the released layout, so that
sign-off's equivalence check pairs them. A cell that already holds such a name gets a suffix. Only instance names
change.

    rename.py SYNTH.v ALIASES.txt NAMED.v
"""
import re
import sys

source, aliases_file, target = sys.argv[1:4]
aliases = dict(line.split() for line in open(aliases_file) if line.strip())
taken = set(aliases.values())
header = re.compile(r"^(\s+[\w$\\.\[\]]+ )(\S+)( \($)")
count = 0
lines = []
for line in open(source):
    match = header.match(line)
    if match:
        name = match.group(2)
        if name in aliases:
            line = match.group(1) + aliases[name] + match.group(3) + "\n"
            count += 1
        elif name in taken:
            line = match.group(1) + name[:-1] + "renamed_" + match.group(3) + "\n"
    lines.append(line)
if count != len(aliases):
    sys.exit(f"rename.py: {count} of {len(aliases)} unnamed registers found in {source}")
open(target, "w").write("".join(lines))
print(f"rename.py: {count} registers renamed in {target}")
