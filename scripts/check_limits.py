#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_limits.py
# Power and SRAM clock lead against their targets
# -----------------------------------------------------------------------------
import argparse
import re
import sys


def power_total_mw(path):
    for line in open(path):
        match = re.match(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%", line)
        if match:
            return float(match.group(1)) * 1e3
    raise ValueError(f"{path}: no Total line")


def sram_leads(path):
    leads = {}
    in_table = False
    for line in open(path):
        words = line.split()
        if words[:5] == ["SRAM", "registers", "clock", "lead", "drivers"]:
            in_table = True
            continue
        if in_table:
            if not words:
                break
            if len(words) != 5:
                raise ValueError(f"{path}: unread line in the SRAM table: {line.strip()}")
            leads[words[0]] = float(words[3])
    return leads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", nargs=3, action="append", default=[], metavar=("RUN", "REPORT", "MAX_MW"))
    parser.add_argument("--clock", metavar="TABLE")
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--lead", nargs=2, type=float, default=[40.0, 60.0], metavar=("MIN_PS", "MAX_PS"))
    arguments = parser.parse_args()

    failed = 0
    try:
        for run, report, limit in arguments.power:
            total = power_total_mw(report)
            verdict = "PASS" if total <= float(limit) else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} power {run}: {total:.2f} mW, at most {float(limit):.2f} mW")
        if arguments.clock:
            leads = sram_leads(arguments.clock)
            if len(leads) != arguments.srams:
                print(f"FAIL lead: {len(leads)} SRAMs in {arguments.clock}, {arguments.srams} expected")
                failed += 1
            low, high = arguments.lead
            outside = {name: lead for name, lead in leads.items() if not low <= lead <= high}
            for name, lead in sorted(outside.items()):
                print(f"FAIL lead: {name} {lead:.1f} ps, outside {low:.0f} to {high:.0f} ps")
            failed += len(outside)
            if leads and not outside:
                print(f"PASS lead: {len(leads)} SRAMs, {min(leads.values()):.1f} to {max(leads.values()):.1f} ps")
    except (OSError, ValueError) as error:
        print(f"FAIL check_limits: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
