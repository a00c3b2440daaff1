#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan.py
# Scan chain description and shift response check
# -----------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
ANY_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")

# Spare flops have their inputs tied and stand off the chains, unless an
# ECO has put them to use, and then they are scan flops like any other.
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_\d+_\d+_[a-z]+_\d+$")

# Every scan flop of the kit is loaded on SI and has QN as its only output
SCAN_INPUT = "SI"
SCAN_OUTPUT = "QN"

# A delay is accepted only on at least 64 compared bits, so that a short
# tail cannot match a random stream by chance.
MIN_COMPARED = 64


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str = None
    parity: int = 0
    length: int = 0
    flops: list = field(default_factory=list)
    error: str = None


def fail(message):
    raise SystemExit(f"check_scan: {message}")


# =============================================================================
# Netlist reading
# =============================================================================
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
# Used spare cells
# =============================================================================
def read_used_spares(path):
    used = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3 or not SPARE_NAME.match(words[0]):
                fail(f"{path} line {number} is not understood: {line.strip()}")
            if words[0] in used:
                fail(f"{path} line {number} lists {words[0]} a second time")
            used[words[0]] = (words[1], " ".join(words[2:]))

    if not used:
        fail(f"{path} lists no used spare cells")
    return used


# =============================================================================
# Chain trace
# =============================================================================
def trace_chains(netlist, count, used=None):
    try:
        instances, assigns = read_netlist(netlist)
    except (IndexError, OSError) as error:
        fail(f"cannot read {netlist}: {error}")
    used = used or {}

    # Every used spare as listed
    masters = {name: cell for cell, name, pins in instances}
    for name, (master, role) in used.items():
        if name not in masters:
            fail(f"used spare {name} is not in {netlist}")
        if masters[name] != master:
            fail(f"used spare {name} is a {masters[name]} in {netlist}, listed as {master}")

    # Scan inputs and buffer inputs by net
    sinks = {}
    outputs = {}
    flop_count = 0
    for cell, name, pins in instances:
        if ANY_FLOP.match(cell) and (not SPARE.match(name) or name in used):
            flop_count += 1
        if SCAN_FLOP.match(cell):
            outputs[name] = (pins.get(SCAN_OUTPUT) or [None])[0]
            for bit in pins.get(SCAN_INPUT, []):
                sinks.setdefault(bit, []).append(("flop", name, False))
        elif PASS_THROUGH.match(cell):
            output = (pins.get("Y") or [None])[0]
            for bit in pins.get("A", []):
                sinks.setdefault(bit, []).append(("net", output, bool(INVERTING.match(cell))))
    for target, source in assigns:
        for source_bit, target_bit in zip(source, target):
            sinks.setdefault(source_bit, []).append(("net", target_bit, False))

    # Follow buffers and inverters from a net to the next scan input or port
    def successors(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            if bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
            for kind, target, inverting in sinks.get(bit, []):
                if kind == "flop":
                    found.append(("flop", target, inverted))
                else:
                    pending.append((target, inverted ^ inverting))
        return found

    chains = []
    visited = set()
    for index in range(count):
        chain = Chain(index, f"scan_in[{index}]")
        inversions = 0
        net = chain.scan_in
        while True:
            found = successors(net)
            if len(found) != 1:
                where = chain.flops[-1][0] if chain.flops else net
                chain.error = f"{len(found)} scan successors after {where}"
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                chain.scan_out = name
                if name != f"scan_out[{index}]":
                    chain.error = f"reaches {name}"
                break
            if name in visited:
                chain.error = f"{name} is in two chains or a loop"
                break
            visited.add(name)
            chain.flops.append((name, SCAN_INPUT, SCAN_OUTPUT, inversions % 2))
            inversions += 1
            net = outputs[name]
        chain.parity = inversions % 2
        chain.length = len(chain.flops)
        chains.append(chain)

    off_chain = sorted(name for name, (master, role) in used.items()
                       if ANY_FLOP.match(master) and name not in visited)
    return chains, flop_count, off_chain


# =============================================================================
# Description file
# =============================================================================
LEGEND = """\
#
# Every chain opens with one line
#   chain INDEX SCAN_IN SCAN_OUT LENGTH PARITY
# followed by its flops in shift order from scan_in to scan_out, one a line
#   POSITION INSTANCE SCAN_INPUT_PIN OUTPUT_PIN INVERSION
# PARITY is the count of inversions from scan_in to scan_out, modulo 2.
# INVERSION is the count from scan_in to the flop's scan input, modulo 2.
# Instance names are those of the netlist, without the Verilog escape.
"""


def write_description(path, chains, netlist, script, used_path=None, used=None):
    with open(netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    width = max(len(flop[0]) for chain in chains for flop in chain.flops)
    total = sum(len(chain.flops) for chain in chains)

    with open(path, "w") as handle:
        handle.write("# rideau_tnr scan chain description\n")
        handle.write(f"# Generated by {script} describe from {netlist}\n")
        handle.write(f"# Netlist sha256 {digest}\n")
        handle.write(f"# {len(chains)} chains, {total} flops\n")
        if used_path:
            flops = [name for name, (master, role) in used.items() if ANY_FLOP.match(master)]
            handle.write(f"# Spare flops in use, from {used_path}: {' '.join(flops) or 'none'}\n")
        handle.write(LEGEND)
        for chain in chains:
            handle.write(f"\nchain {chain.index:>2} {chain.scan_in:<12} {chain.scan_out:<13} "
                         f"{len(chain.flops):>4} {chain.parity}\n")
            for position, (name, scan_input, output, inversion) in enumerate(chain.flops, 1):
                handle.write(f"{position:>4} {name:<{width}} {scan_input:<3} {output:<3} {inversion}\n")


def is_chain_line(words):
    if len(words) != 6 or words[0] != "chain":
        return False
    scan_in = PORT_BIT.match(words[2])
    scan_out = PORT_BIT.match(words[3])
    return words[1].isdigit() and words[4].isdigit() and words[5] in ("0", "1") \
        and scan_in is not None and scan_in.group(1) == "scan_in" \
        and scan_out is not None and scan_out.group(1) == "scan_out"


def read_description(path):
    chains = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if is_chain_line(words):
                chains.append(Chain(int(words[1]), words[2], words[3], int(words[5]), int(words[4])))
            elif chains and len(words) == 5 and words[0] == str(len(chains[-1].flops) + 1) \
                    and words[4] in ("0", "1"):
                chains[-1].flops.append((words[1], words[2], words[3], int(words[4])))
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")

    if not chains:
        fail(f"{path} describes no chains")
    for chain in chains:
        if len(chain.flops) != chain.length:
            fail(f"{path} chain {chain.index} lists {len(chain.flops)} flops for length {chain.length}")
    return chains


# =============================================================================
# Response check
# =============================================================================
def read_response(path, count):
    try:
        with open(path) as handle:
            rows = [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, row in enumerate(rows, 1):
        if len(row) != 2 or len(row[0]) != count or len(row[1]) != count:
            fail(f"{path} line {number} does not hold {count} inputs and {count} outputs")
    if not rows:
        fail(f"{path} is empty")
    return rows


def port_column(port, count):
    return count - 1 - int(PORT_BIT.match(port).group(2))


def measure(stream_in, stream_out, longest):
    inverse = stream_in.translate(str.maketrans("01", "10"))
    for delay in range(1, longest + 1):
        tail = stream_out[delay:]
        if tail == stream_in[:-delay]:
            return delay, 0
        if tail == inverse[:-delay]:
            return delay, 1
    return None, None


def compare_flops(described, traced):
    if traced.error:
        return [f"netlist trace: {traced.error}"]
    problems = []
    if (described.scan_in, described.scan_out) != (traced.scan_in, traced.scan_out):
        problems.append(f"ports {described.scan_in} {described.scan_out} against "
                        f"{traced.scan_in} {traced.scan_out} traced")
    for position, (listed, found) in enumerate(zip(described.flops, traced.flops), 1):
        if listed != found:
            problems.append(f"flop list differs from the netlist at position {position}")
            break
    if len(described.flops) != len(traced.flops):
        problems.append(f"length {len(described.flops)} against {len(traced.flops)} traced")
    if described.parity != traced.parity:
        problems.append(f"parity {described.parity} against {traced.parity} traced")
    return problems


def compare(description_path, netlist, response, count, max_length, used=None):
    description = read_description(description_path)
    traced, flop_count, off_chain = trace_chains(netlist, count, used)
    rows = read_response(response, count)
    cycles = len(rows)

    indices = sorted(chain.index for chain in description)
    ports = [int(PORT_BIT.match(port).group(2)) for chain in description
             for port in (chain.scan_in, chain.scan_out)]
    if indices != list(range(count)) or max(ports) >= count:
        print(f"FAIL scan: {description_path} does not describe chains 0 to {count - 1} once each")
        return 1

    faulty = 0
    print(f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'shifted':>7}  {'inverted':>8}  result")
    for chain in sorted(description, key=lambda entry: entry.index):
        problems = compare_flops(chain, traced[chain.index])

        # Expected scan_out is scan_in delayed by the length, inverted on odd parity
        stream_in = "".join(row[0][port_column(chain.scan_in, count)] for row in rows)
        stream_out = "".join(row[1][port_column(chain.scan_out, count)] for row in rows)
        flip = str.maketrans("01", "10") if chain.parity else {}
        expected = stream_in[:max(cycles - chain.length, 0)].translate(flip)
        observed = stream_out[chain.length:]
        if len(expected) < MIN_COMPARED:
            problems.append(f"only {len(expected)} cycles after the chain fills")
        else:
            wrong = sum(1 for want, got in zip(expected, observed) if want != got)
            if wrong:
                problems.append(f"scan_out differs from the description in {wrong} of {len(expected)} cycles")
        if chain.length > max_length:
            problems.append(f"longer than {max_length}")

        # A spare at the end of a chain would take the scan_out port's register
        last = traced[chain.index].flops[-1][0] if traced[chain.index].flops else None
        if last is not None and SPARE.match(last):
            problems.append(f"spare {last} drives {chain.scan_out}")

        # The measured shift tells a wrong length from a wrong parity
        delay, polarity = measure(stream_in, stream_out, cycles - MIN_COMPARED)
        if delay is None:
            problems.append("pattern never seen at scan_out")
        shifted = "-" if delay is None else str(delay)
        inverted = "-" if polarity is None else str(polarity)
        print(f"{chain.index:>5}  {chain.length:>6}  {chain.parity:>6}  {shifted:>7}  {inverted:>8}  "
              f"{'; '.join(problems) if problems else 'ok'}")
        if problems:
            faulty += 1

    described = sum(chain.length for chain in description)
    print(f"flops in the netlist {flop_count}, described on chains {described}, cycles {cycles}")

    # Where the used spare flops stand
    positions = {flop[0]: (chain.index, position, chain.length)
                 for chain in traced for position, flop in enumerate(chain.flops, 1)}
    for name, (master, role) in (used or {}).items():
        if name in positions:
            index, position, length = positions[name]
            print(f"used spare {name} ({role}) on chain {index} at position {position} of {length}")

    if faulty:
        print(f"FAIL scan: {faulty} of {count} chains faulty")
    if described != flop_count:
        print(f"FAIL scan: {described} flops described, {flop_count} flops in the netlist")
    for name in off_chain:
        print(f"FAIL scan: used spare flop {name} is on no chain")
    if faulty or described != flop_count or off_chain:
        return 1
    print(f"PASS scan: {count} chains, {flop_count} flops, longest "
          f"{max(chain.length for chain in description)}, as described in {description_path}")
    return 0


# =============================================================================
# Command line
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    describe_command = commands.add_parser("describe")
    describe_command.add_argument("netlist")
    describe_command.add_argument("output")
    describe_command.add_argument("--chains", type=int, required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("description")
    compare_command.add_argument("netlist")
    compare_command.add_argument("response")
    compare_command.add_argument("--chains", type=int, required=True)
    compare_command.add_argument("--max-length", type=int, required=True)
    for command in (describe_command, compare_command):
        command.add_argument("--used-spares", help="spare cells in use, one 'instance master role' a line")
    arguments = parser.parse_args()
    used = read_used_spares(arguments.used_spares) if arguments.used_spares else None

    if arguments.command == "compare":
        return compare(arguments.description, arguments.netlist, arguments.response,
                       arguments.chains, arguments.max_length, used)

    # A description is written only from a netlist whose chains all trace
    # and hold every used spare flop
    chains, flop_count, off_chain = trace_chains(arguments.netlist, arguments.chains, used)
    broken = [f"chain {chain.index}: {chain.error}" for chain in chains if chain.error]
    broken += [f"used spare flop {name} is on no chain" for name in off_chain]
    if broken:
        fail("no description written, " + ", ".join(broken))
    write_description(arguments.output, chains, arguments.netlist, sys.argv[0], arguments.used_spares, used)
    print(f"described {len(chains)} chains, {sum(len(chain.flops) for chain in chains)} of "
          f"{flop_count} flops, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
