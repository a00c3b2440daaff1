#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_cut.py
# Cut points for comparing two synthesized netlists
# -----------------------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+)\s*\($")
PIN = re.compile(r"^    \.(\w+)\(([^()]*)\),?$")
CELL_SUFFIX = re.compile(r"\$_\w+_$")
OUTPUT_PINS = ("Q", "QN", "GCLK")
REGISTER_PINS = {"Q": False, "QN": True}


def register_name(instance):
    return CELL_SUFFIX.sub("", instance.lstrip("\\"))


def matches(patterns, name):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def port_name(name, pin):
    return "cut_" + re.sub(r"\W+", "_", name).strip("_") + "_" + pin


def fail(message):
    print(f"equiv_cut: {message}", file=sys.stderr)
    sys.exit(1)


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
            else:
                fail(f"line {number + 1} of {path} not read: {line.strip()[:80]}")
        unclosed = [instance["instance"] for instance in self.instances if "last" not in instance]
        if unclosed:
            fail(f"instance {unclosed[0]} of {path} not read to its end")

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


def parse_new(entries):
    values = {}
    for entry in entries:
        pattern, separator, value = entry.rpartition("=")
        if not separator or value not in ("0", "1"):
            fail(f"--new {entry} is not NAME=0 or NAME=1")
        values[pattern] = int(value)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", action="append", default=[],
                        help="register of the golden alone and its value in the candidate's function (regex=0|1)")
    parser.add_argument("--hold", action="store_true", help="tie the new registers' outputs to those values")
    parser.add_argument("--changed", action="append", default=[], help="registers of both whose next state changed (regex)")
    parser.add_argument("--record", required=True)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("golden_out")
    parser.add_argument("candidate_out")
    args = parser.parse_args()
    held_values = parse_new(args.new)

    golden = Netlist(args.golden)
    candidate = Netlist(args.candidate)

    # Registers of the golden alone
    new = golden.named(held_values)
    for pattern in held_values:
        if not any(re.fullmatch(pattern, instance["name"]) for instance in new):
            fail(f"{pattern} names no instance of {args.golden}")
    partnered = [instance["name"] for instance in candidate.named(held_values)]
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

    # The checker refuses compare points that rest on a register without a
    # partner. Each new register is therefore taken out of the golden, and
    # its outputs are driven from new ports of both designs or tied to the
    # value that gives the candidate's function.
    removed = {instance["instance"] for instance in new}
    readers = golden.readers(removed)
    edits = {golden.path: {}, candidate.path: {}}
    assigns = []
    ports = []
    record = []
    for instance in new:
        value = next(held_values[pattern] for pattern in held_values if re.fullmatch(pattern, instance["name"]))
        pins = {pin for pin, _, _ in instance["pins"]}
        role = "clock gate" if "GCLK" in pins else "register" if pins & set(REGISTER_PINS) else "cell"
        driven = []
        for pin, net, _ in instance["pins"]:
            if pin not in OUTPUT_PINS or readers.get(net, 0) == 0:
                continue
            if args.hold:
                if pin not in REGISTER_PINS:
                    fail(f"{instance['name']} drives its {pin} pin, which cannot be held at a value")
                assigns.append(f"  assign {net} = 1'b{value ^ REGISTER_PINS[pin]};")
            else:
                port = port_name(instance["name"], pin)
                assigns.append(f"  assign {net} = {port};")
                ports.append(port)
            driven.append(pin)
        for number in range(instance["first"], instance["last"] + 1):
            edits[golden.path][number] = None
        kind = "held" if args.hold else "new"
        record.append((kind, instance["name"], instance["cell"], role, ",".join(driven) or "-", str(value)))

    # A changed register keeps its place and takes its data from a port, so
    # that its clock is still compared and its next state is not.
    for design in (golden, candidate):
        for instance in changed[design.path]:
            data = [(pin, number) for pin, _, number in instance["pins"] if pin == "D"]
            if len(data) != 1:
                fail(f"{instance['name']} in {design.path} has no single data pin")
            port = port_name(instance["name"], "D")
            edits[design.path][data[0][1]] = f"    .D({port}),"
            if design is golden:
                ports.append(port)
                record.append(("changed", instance["name"], instance["cell"], "register", "D", "-"))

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
        handle.write("kind\tinstance\tcell\trole\tdriven\tvalue\n")
        for row in record:
            handle.write("\t".join(row) + "\n")
    how = "held at their values" if args.hold else "driven from ports"
    print(f"equiv_cut: {len(new)} instances of the golden alone taken out and {how}, "
          f"{len(golden_changed)} changed registers cut at their data pins, {len(ports)} ports added")


if __name__ == "__main__":
    main()
