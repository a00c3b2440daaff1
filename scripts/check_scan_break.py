#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan_break.py
# Netlist copy with one scan input tied low
# -----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_scan_break.py NETLIST OUTPUT")

with open(sys.argv[1]) as handle:
    text = handle.read()

# The middle scan flop of the file is cut, which lies well inside some chain
flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit("check_scan_break: no scan flops in the netlist")
flop = flops[len(flops) // 2]
connection = re.search(r"\.SI\(([^()]*)\)", flop.group(2))
if connection is None:
    sys.exit(f"check_scan_break: {flop.group(1)} has no SI connection")

start = flop.start(2) + connection.start()
end = flop.start(2) + connection.end()
with open(sys.argv[2], "w") as handle:
    handle.write(text[:start] + ".SI(1'b0)" + text[end:])
print(f"cut SI of {flop.group(1)} (was {connection.group(1).strip()})")
