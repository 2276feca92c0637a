#!/usr/bin/env python3
"""Writes the except list of an ECO configuration's [frozen] table from the ECO's report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("config", help="signoff/eco/NAME/LEVEL.toml, rewritten in place")
parser.add_argument("report", help="the ECO stage's 5_eco.cones.txt of that level")
parser.add_argument("--prefix", required=True, help="the name that the ECO's own cells start with")
args = parser.parse_args()

# REPORT
# New flops by register name, then the start cells that the ECO removed, rewired or put behind a new flop in
# its scan chain. A report without its three summary lines fails.
registers, starts, summaries = [], [], 0
for line in open(args.report):
    match = re.match(r"register (\S+): ", line)
    if match:
        registers.append(match.group(1))
    match = re.match(r"start (?:cells removed|cells rewired|flops behind a new flop in a chain) (\d+): (.*)", line)
    if match:
        summaries += 1
        names = [] if match.group(2).strip() == "none" else match.group(2).split()
        if len(names) != int(match.group(1)):
            sys.exit(f"eco_frozen.py: {args.report}: the count does not match the names in: {line.strip()}")
        starts += names
if summaries != 3:
    sys.exit(f"eco_frozen.py: {args.report} has {summaries} of the 3 start-cell lines")
names = [f"{args.prefix}_*"] + sorted(set(registers)) + sorted(set(starts) - set(registers))

# CONFIGURATION
lines, line = [], "except = ["
for word in (f'"{name}"' for name in names):
    if len(line) + len(word) + 2 > 110:
        lines.append(line.rstrip())
        line = " " * len("except = [")
    line += word + ", "
lines.append(line.rstrip(", ") + "]")
text = open(args.config).read()
frozen = re.search(r"^except = \[.*?\]\n", text, re.M | re.S)
if frozen is None:
    sys.exit(f"eco_frozen.py: {args.config} has no except list")
open(args.config, "w").write(text[:frozen.start()] + "\n".join(lines) + "\n" + text[frozen.end():])
print(f"{args.config}: {len(names)} names")
