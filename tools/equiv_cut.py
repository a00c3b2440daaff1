#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_cut.py
# Cut points for comparing two synthesized netlists
# -----------------------------------------------------------------------------
# The checker refuses compare points that rest on a register without a
# partner, and reads an undriven net of the golden as x, which ends the run
# with no answer. Registers of the golden alone are therefore taken out and
# their outputs driven from new ports of both designs.
import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+)\s*\($")
PIN = re.compile(r"^    \.(\w+)\(([^()]*)\),?$")
CELL_SUFFIX = re.compile(r"\$_\w+_$")
OUTPUT_PINS = ("Q", "QN", "GCLK")


def register_name(instance):
    return CELL_SUFFIX.sub("", instance.lstrip("\\"))


def matches(patterns, name):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def port_name(name, pin):
    return "cut_" + re.sub(r"\W+", "_", name).strip("_") + "_" + pin


class Netlist:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.instances = []
        current = None
        for number, line in enumerate(self.lines):
            found = INSTANCE.match(line)
            if found:
                current = {"cell": found.group(1), "instance": found.group(2),
                           "name": register_name(found.group(2)), "first": number, "pins": []}
                self.instances.append(current)
                continue
            if current is None:
                continue
            pin = PIN.match(line)
            if pin:
                current["pins"].append((pin.group(1), pin.group(2).strip(), number))
            elif line.strip() == ");":
                current["last"] = number
                current = None

    def named(self, patterns):
        return [instance for instance in self.instances if matches(patterns, instance["name"])]

    def readers(self, removed):
        counts = {}
        for instance in self.instances:
            if instance["instance"] in removed:
                continue
            for pin, net, _ in instance["pins"]:
                if pin not in OUTPUT_PINS:
                    counts[net] = counts.get(net, 0) + 1
        return counts


def fail(message):
    print(f"equiv_cut: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", action="append", default=[], help="registers of the golden alone (regex)")
    parser.add_argument("--changed", action="append", default=[], help="registers of both whose next state changed (regex)")
    parser.add_argument("--record", required=True)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("golden_out")
    parser.add_argument("candidate_out")
    args = parser.parse_args()

    golden = Netlist(args.golden)
    candidate = Netlist(args.candidate)

    # Registers of the golden alone
    new = golden.named(args.new)
    for pattern in args.new:
        if not any(re.fullmatch(pattern, instance["name"]) for instance in new):
            fail(f"{pattern} names no instance of {args.golden}")
    partnered = [instance["name"] for instance in candidate.named(args.new)]
    if partnered:
        fail(f"{partnered[0]} and {len(partnered) - 1} more are also in {args.candidate}")

    # Registers of both
    changed = {}
    for design in (golden, candidate):
        changed[design.path] = design.named(args.changed)
        for pattern in args.changed:
            if not any(re.fullmatch(pattern, instance["name"]) for instance in changed[design.path]):
                fail(f"{pattern} names no instance of {design.path}")
    golden_changed = sorted(instance["name"] for instance in changed[golden.path])
    candidate_changed = sorted(instance["name"] for instance in changed[candidate.path])
    if golden_changed != candidate_changed:
        alone = sorted(set(golden_changed) ^ set(candidate_changed))
        fail(f"changed registers differ between the designs, such as {alone[0]}")

    # Cuts of each design
    removed = {instance["instance"] for instance in new}
    readers = golden.readers(removed)
    edits = {golden.path: {}, candidate.path: {}}
    assigns = []
    ports = []
    record = []
    for instance in new:
        ported = []
        for pin, net, _ in instance["pins"]:
            if pin in OUTPUT_PINS and readers.get(net, 0) > 0:
                port = port_name(instance["name"], pin)
                assigns.append(f"  assign {net} = {port};")
                ports.append(port)
                ported.append(pin)
        for number in range(instance["first"], instance["last"] + 1):
            edits[golden.path][number] = None
        pins = {pin for pin, _, _ in instance["pins"]}
        role = "clock gate" if "GCLK" in pins else "register" if pins & {"Q", "QN"} else "cell"
        record.append(("new", instance["name"], instance["cell"], role, ",".join(ported) or "-"))

    # A changed register keeps its place and takes its data from a port, so
    # that its clock is still compared and its old next state is not.
    for design in (golden, candidate):
        for instance in changed[design.path]:
            data = [(pin, number) for pin, _, number in instance["pins"] if pin == "D"]
            if len(data) != 1:
                fail(f"{instance['name']} in {design.path} has no single data pin")
            port = port_name(instance["name"], "D")
            edits[design.path][data[0][1]] = f"    .D({port}),"
            if design is golden:
                ports.append(port)
                record.append(("changed", instance["name"], instance["cell"], "register", "D"))

    if len(set(ports)) != len(ports):
        fail("two cut points take one port name")

    # Written designs
    for design, out in ((golden, args.golden_out), (candidate, args.candidate_out)):
        lines = []
        header_done = False
        for number, line in enumerate(design.lines):
            if number in edits[design.path]:
                replacement = edits[design.path][number]
                if replacement is None:
                    continue
                if not line.rstrip().endswith(","):
                    replacement = replacement.rstrip(",")
                line = replacement
            if not header_done and ports and line.rstrip().endswith(");"):
                lines.append(line.rstrip()[:-2] + ", " + ", ".join(ports) + ");")
                lines.extend(f"  input {port};" for port in ports)
                header_done = True
                continue
            if line.startswith("endmodule") and design is golden:
                lines.extend(assigns)
            lines.append(line)
        if ports and not header_done:
            fail(f"{design.path} has no module header")
        with open(out, "w") as handle:
            handle.write("\n".join(lines))

    with open(args.record, "w") as handle:
        handle.write("kind\tinstance\tcell\trole\tported\n")
        for row in record:
            handle.write("\t".join(row) + "\n")
    new_count = len(new)
    print(f"equiv_cut: {new_count} instances of the golden alone taken out, "
          f"{len(golden_changed)} changed registers cut at their data pins, {len(ports)} ports added")


if __name__ == "__main__":
    main()
