#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chain count from a netlist's flop count
# -----------------------------------------------------------------------------
import argparse
import re
import sys

FLOP = re.compile(r"^\s*((?:DFF|SDF|ASYNC_DFF)\w*)\s+(\\?\S+)\s*\(", re.MULTILINE)
PACKAGE_COUNT = re.compile(r"SCAN_CHAINS\s*=\s*(\d+)\s*;")


def main():
    parser = argparse.ArgumentParser(description="Scan chain count from the flops of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-length", type=int, required=True, help="flops a chain may hold")
    parser.add_argument("--spare-pct", type=int, required=True, help="room left on the chains, in percent")
    parser.add_argument("--package", help="RTL package that declares SCAN_CHAINS")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = [name for cell, name in FLOP.findall(text) if not name.lstrip("\\").startswith("spare_")]
    if not flops:
        sys.exit(f"scan_chains: no flops in {arguments.netlist}")

    # Ceiling of flops x (100 + spare) / (100 x max_length), in integers
    room = 100 * arguments.max_length
    chains = (len(flops) * (100 + arguments.spare_pct) + room - 1) // room
    longest = (len(flops) + chains - 1) // chains
    print(f"flops {len(flops)}, chains ceil({len(flops)} x 1.{arguments.spare_pct:02d} / {arguments.max_length}) "
          f"= {chains}, at most {longest} flops a chain")

    if arguments.package:
        with open(arguments.package) as handle:
            match = PACKAGE_COUNT.search(handle.read())
        if not match:
            sys.exit(f"scan_chains: no SCAN_CHAINS in {arguments.package}")
        declared = int(match.group(1))
        verdict = "the same" if declared == chains else f"set it to {chains} at the freeze"
        print(f"SCAN_CHAINS in {arguments.package} is {declared}: {verdict}")


if __name__ == "__main__":
    main()
