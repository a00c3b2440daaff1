#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_splice.py
# Rerouted nets spliced into the start DEF
# -----------------------------------------------------------------------------
"""Writes the start DEF with the wiring of the rerouted nets from the routed
DEF, in which every other signal net was held as special wiring. Everything
else must equal the start: components, pins, rows, tracks, vias, the supply
nets, and the connections of every held net."""
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
            "PROPERTYDEFINITIONS", "GROUPS", "REGIONS")


def read_def(path):
    """Header lines, and each section as (count line, entries by name in order, footer)."""
    parts = []
    sections = {}
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    header = []
    while index < len(lines):
        line = lines[index]
        match = re.match(r"(\w+) (\d+) ;", line)
        if match and match.group(1) in SECTIONS:
            name = match.group(1)
            entries = {}
            order = []
            current = None
            index += 1
            while not lines[index].startswith("END " + name):
                text = lines[index]
                if text.lstrip().startswith("- "):
                    current = text.split()[1]
                    if current in entries:
                        sys.exit("FAIL def-splice: %s names %s twice in %s" % (path, current, name))
                    entries[current] = [text]
                    order.append(current)
                elif current is None:
                    sys.exit("FAIL def-splice: %s: unparsed line in %s: %s" % (path, name, text.rstrip()))
                else:
                    entries[current].append(text)
                index += 1
            sections[name] = (order, {key: "".join(value) for key, value in entries.items()})
            parts.append(("section", name))
            index += 1
            continue
        parts.append(("line", line))
        index += 1
    return parts, sections


def connections(entry):
    """The pin list of a net entry, without its wiring or attributes."""
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("rerouted")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.rerouted) as handle:
        rerouted = {line.strip() for line in handle if line.strip()}
    start_parts, start = read_def(args.start)
    routed_parts, routed = read_def(args.routed)
    failures = []

    # Everything but the nets is the start's.
    start_lines = [part for part in start_parts if part[0] == "line" and not part[1].startswith("#")]
    routed_lines = [part for part in routed_parts if part[0] == "line" and not part[1].startswith("#")]
    if start_lines != routed_lines:
        failures.append("header lines differ")
    for name in start:
        if name in ("NETS", "SPECIALNETS"):
            continue
        if name not in routed or start[name] != routed[name]:
            failures.append("section %s differs" % name)

    start_order, start_nets = start["NETS"]
    routed_order, routed_nets = routed["NETS"]
    special_order, routed_special = routed["SPECIALNETS"]
    supply_order, start_special = start["SPECIALNETS"]

    # Supply nets unchanged, held nets with the start's pins
    for name in supply_order:
        if routed_special.get(name) != start_special[name]:
            failures.append("supply net %s differs" % name)
    held = 0
    for name in start_order:
        if name in rerouted:
            if name not in routed_nets:
                failures.append("rerouted net %s missing from the routed DEF" % name)
            continue
        entry = routed_nets.get(name, routed_special.get(name))
        if entry is None:
            failures.append("held net %s missing from the routed DEF" % name)
        elif connections(entry) != connections(start_nets[name]):
            failures.append("held net %s changed its pins" % name)
        else:
            held += 1
    new = [name for name in routed_order if name not in start_nets]
    for name in new:
        if name not in rerouted:
            failures.append("new net %s is not on the rerouted list" % name)
    for name in special_order:
        if name not in start_special and name not in start_nets:
            failures.append("special net %s is new" % name)
    for name in routed_order:
        if name not in rerouted and name in start_nets and "+ ROUTED" in routed_nets[name]:
            failures.append("held net %s was routed as a regular net" % name)

    if failures:
        for failure in failures[:20]:
            print("FAIL def-splice: " + failure)
        sys.exit(1)

    with open(args.output, "w") as handle:
        for kind, value in start_parts:
            if kind == "line":
                handle.write(value)
                continue
            if value == "NETS":
                names = start_order + new
                handle.write("NETS %d ;\n" % len(names))
                for name in names:
                    handle.write(routed_nets[name] if name in rerouted else start_nets[name])
                handle.write("END NETS\n")
            else:
                order, entries = start[value]
                handle.write("%s %d ;\n" % (value, len(order)))
                for name in order:
                    handle.write(entries[name])
                handle.write("END %s\n" % value)
    print("def-splice: %d nets held as in the start, %d rerouted, %d of them new" %
          (held, len([name for name in start_order if name in rerouted]) + len(new), len(new)))


if __name__ == "__main__":
    main()
