#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_compare.py
# Pins and outline of two block abstracts
# -----------------------------------------------------------------------------
"""Compares the outline (CLASS, ORIGIN, SIZE, SYMMETRY, SITE) and every pin
(direction, use, shape, layers and rectangles) of a block's LEF with an
earlier release's. Obstructions may differ."""
import re
import sys


def read_lef(path):
    outline = []
    pins = {}
    macro = None
    pin = None
    in_obs = False
    with open(path) as handle:
        for raw in handle:
            line = " ".join(raw.split())
            if not line or line.startswith("#"):
                continue
            if line.startswith("MACRO "):
                if macro is not None:
                    sys.exit("FAIL lef-compare: %s holds more than one macro" % path)
                macro = line.split()[1]
                continue
            if macro is None:
                continue
            if line.startswith("END " + macro):
                break
            if pin is not None:
                if line == "END " + pin:
                    pin = None
                else:
                    pins[pin].append(line)
                continue
            if line.startswith("PIN "):
                pin = line.split()[1]
                if pin in pins:
                    sys.exit("FAIL lef-compare: %s names pin %s twice" % (path, pin))
                pins[pin] = []
                continue
            if line == "OBS":
                in_obs = True
                continue
            if in_obs:
                if line == "END":
                    in_obs = False
                continue
            if re.match(r"(CLASS|ORIGIN|SIZE|SYMMETRY|SITE|FOREIGN)\b", line):
                outline.append(line)
    if macro is None:
        sys.exit("FAIL lef-compare: no macro in %s" % path)
    return macro, outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py BEFORE.lef AFTER.lef")
    macro_a, outline_a, pins_a = read_lef(sys.argv[1])
    macro_b, outline_b, pins_b = read_lef(sys.argv[2])
    failures = []
    if macro_a != macro_b:
        failures.append("macro %s against %s" % (macro_a, macro_b))
    if outline_a != outline_b:
        failures.append("outline differs: %s against %s" % ("; ".join(outline_a), "; ".join(outline_b)))
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            failures.append("pin %s missing" % name)
        elif name not in pins_a:
            failures.append("pin %s added" % name)
        elif pins_a[name] != pins_b[name]:
            failures.append("pin %s differs" % name)
    for failure in failures[:20]:
        print("FAIL lef-compare: " + failure)
    if failures:
        sys.exit(1)
    print("PASS lef-compare: %s, outline and %d pins as before" % (macro_a, len(pins_a)))


if __name__ == "__main__":
    main()
