#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan.py
# Scan chain trace and shift response check
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
ANY_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


# =============================================================================
# Netlist reading
# =============================================================================
def read_directions(model_files):
    directions = {}
    for path in model_files:
        module = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").replace(",", " ").split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                    directions[module] = {}
                elif module and words[0] in ("input", "output"):
                    for word in words[1:]:
                        if not word.startswith("[") and word not in ("wire", "reg", "logic"):
                            directions[module][word] = words[0]
    return directions


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    instances = []
    assigns = []
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                bits.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        name = strip_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return [name]

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "input", "output", "wire", "endmodule"):
            while word != "endmodule" and tokens[position] != ";":
                position += 1
            position += 1
            continue
        if word == "assign":
            position += 1
            target = expression()
            position += 1
            source = expression()
            assigns.append((target, source))
            position += 1
            continue
        cell = word
        name = strip_name(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            pins[pin] = [] if tokens[position] == ")" else expression()
            position += 1
        position += 2
        instances.append((cell, name, pins))
    return instances, assigns


# =============================================================================
# Chain trace
# =============================================================================
def trace_chains(instances, assigns, directions, chains):
    sinks = {}
    flops = {}
    flop_count = 0
    for cell, name, pins in instances:
        ports = directions.get(cell)
        if ports is None:
            raise SystemExit(f"check_scan: no model for cell {cell}")
        if SCAN_FLOP.match(cell):
            flops[name] = pins.get("QN", [None])[0]
        if ANY_FLOP.match(cell):
            flop_count += 1
        for pin, bits in pins.items():
            if ports.get(pin) == "input":
                for bit in bits:
                    sinks.setdefault(bit, []).append((cell, name, pin, pins))
    for target, source in assigns:
        for source_bit, target_bit in zip(source, target):
            sinks.setdefault(source_bit, []).append(("assign", target_bit, "A", {"Y": [target_bit]}))

    # Follow buffers and inverters from a net to the next scan input or port
    def successors(net):
        found = []
        pending = [(net, 0)] if net else []
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
            for cell, name, pin, pins in sinks.get(bit, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif cell == "assign" or PASS_THROUGH.match(cell):
                    output = pins.get("Y", [None])[0]
                    if output:
                        pending.append((output, inverted ^ bool(INVERTING.match(cell))))
        return found

    result = []
    visited = set()
    for chain in range(chains):
        members = []
        inversions = 0
        error = None
        net = f"scan_in[{chain}]"
        while True:
            found = successors(net)
            if len(found) != 1:
                where = members[-1] if members else net
                error = f"{len(found)} scan successors after {where}"
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    error = f"reaches {name}"
                break
            if name in visited:
                error = f"{name} is in two chains or a loop"
                break
            visited.add(name)
            members.append(name)
            inversions += 1
            net = flops[name]
        result.append({"chain": chain, "length": len(members), "inversions": inversions,
                       "error": error, "first": members[:1], "last": members[-1:]})
    return result, flop_count


# =============================================================================
# Response check
# =============================================================================
def measure(stream_in, stream_out, longest):
    inverse = stream_in.translate(str.maketrans("01", "10"))
    for delay in range(1, longest + 1):
        expected_tail = stream_out[delay:]
        if expected_tail == stream_in[:-delay]:
            return delay, 0
        if expected_tail == inverse[:-delay]:
            return delay, 1
    return None, None


def compare(trace, response, max_length, flop_count):
    with open(response) as handle:
        rows = [line.split() for line in handle if line.strip()]
    cycles = len(rows)
    chains = len(trace)

    # A delay is accepted only on at least 64 compared bits, so that a short
    # tail cannot match a random stream by chance.
    longest = cycles - 64
    faulty = 0
    total = 0

    print(f"{'chain':>5}  {'traced':>6}  {'shifted':>7}  {'inverts':>7}  result")
    for entry in trace:
        chain = entry["chain"]
        column = chains - 1 - chain
        stream_in = "".join(row[0][column] for row in rows)
        stream_out = "".join(row[1][column] for row in rows)
        delay, polarity = measure(stream_in, stream_out, longest)
        expected_polarity = entry["inversions"] % 2
        problems = []
        if entry["error"]:
            problems.append("trace " + entry["error"])
        if delay is None:
            problems.append("pattern never seen at scan_out")
        else:
            total += delay
            if delay != entry["length"]:
                problems.append(f"shift length {delay} against {entry['length']} traced")
            if polarity != expected_polarity:
                problems.append("polarity differs from the traced inversions")
            if delay > max_length:
                problems.append(f"longer than {max_length}")
        shifted = "-" if delay is None else str(delay)
        inverts = "-" if polarity is None else ("yes" if polarity else "no")
        print(f"{chain:>5}  {entry['length']:>6}  {shifted:>7}  {inverts:>7}  "
              f"{'; '.join(problems) if problems else 'ok'}")
        if problems:
            faulty += 1

    print(f"flops in the netlist {flop_count}, shifted through chains {total}, cycles {cycles}")
    if faulty:
        print(f"FAIL scan: {faulty} of {chains} chains faulty")
    if total != flop_count:
        print(f"FAIL scan: {total} flops shifted, {flop_count} flops in the netlist")
    if faulty or total != flop_count:
        return 1
    print(f"PASS scan: {chains} chains, {flop_count} flops, longest "
          f"{max(entry['length'] for entry in trace)}")
    return 0


# =============================================================================
# Command line
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("output")
    trace_command.add_argument("--models", nargs="+", required=True)
    trace_command.add_argument("--chains", type=int, required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("trace")
    compare_command.add_argument("response")
    compare_command.add_argument("--max-length", type=int, required=True)
    arguments = parser.parse_args()

    if arguments.command == "trace":
        directions = read_directions(arguments.models)
        instances, assigns = read_netlist(arguments.netlist)
        chains, flop_count = trace_chains(instances, assigns, directions, arguments.chains)
        with open(arguments.output, "w") as handle:
            json.dump({"flops": flop_count, "chains": chains}, handle, indent=1)
        print(f"traced {len(chains)} chains, {flop_count} flops in the netlist")
        return 0

    with open(arguments.trace) as handle:
        trace = json.load(handle)
    return compare(trace["chains"], arguments.response, arguments.max_length, trace["flops"])


if __name__ == "__main__":
    sys.exit(main())
