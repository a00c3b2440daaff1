#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_points.py
# Verdict on a two-netlist comparison from the checker's reports
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

POINT_SUFFIX = re.compile(r"(\$_\w+_)?(:\w+)?$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
VERDICTS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}
SIDE_COUNTS = ("one_sided", "agreed_open", "open", "broken")
RECORD_COLUMNS = ("kind", "instance", "cell", "role", "driven", "value")
RUNS = ("changed", "rest", "held")


class Refused(Exception):
    pass


def register_name(point):
    return POINT_SUFFIX.sub("", point)


def expected(patterns, point):
    return any(re.fullmatch(pattern, register_name(point)) for pattern in patterns)


def field(report, path, label):
    value = report
    for key in path.split("."):
        if not isinstance(value, dict) or key not in value:
            raise Refused(f"{label} report has no {path}")
        value = value[key]
    return value


def load(folder, label):
    path = os.path.join(folder, label, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Refused(f"{label} report unreadable: {error}")
    try:
        status = int(open(os.path.join(folder, label, "exit_status")).read().strip())
    except (OSError, ValueError) as error:
        raise Refused(f"{label} exit status unreadable: {error}")
    for key in ("verdict", "exit_code", "end", "why", "comparison.compare_points_compared",
                "comparison.compare_points_comparable", "comparison.differences", "designs", "resources.wall_s"):
        field(report, key, label)
    if report["exit_code"] != status:
        raise Refused(f"{label} run exited {status} but its report says {report['exit_code']}")
    if status >= 3:
        raise Refused(f"{label} run could not run (exit {status}): {report['why']}")
    if status in VERDICTS and (report["verdict"] != VERDICTS[status] or report["end"] not in ("pass", "fail")):
        raise Refused(f"{label} run gave {report['verdict']} ({report['end']}) with exit {status}")
    if len(report["designs"]) != 2:
        raise Refused(f"{label} report has {len(report['designs'])} designs")
    return report


def differing_points(report):
    points = set()
    for difference in report["comparison"]["differences"]:
        points.add(difference.get("golden") or difference.get("candidate"))
    for failing in report.get("diagnosis", {}).get("failing", []):
        points.add(failing.get("golden") or failing.get("candidate"))
    points.discard(None)
    return {register_name(point) for point in points}


def unanswered(report, label):
    diagnosis = report.get("diagnosis", {})
    points = [entry["point"] for entry in diagnosis.get("open", [])]
    points += [f"{entry['design']} {entry['register']} ({entry['cause']})" for entry in diagnosis.get("unmatched", [])]
    if diagnosis.get("undecided"):
        points.append(f"{diagnosis['undecided']} undecided")
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    if compared != comparison["compare_points_comparable"]:
        points.append(f"{comparison['compare_points_comparable'] - compared} not compared")
    for design in report["designs"]:
        counts = field(design, "compare_points", label)
        if counts.get("collected") != compared:
            points.append(f"{counts.get('collected', 0) - compared} of the {design['role']} not compared")
        for key in SIDE_COUNTS:
            if counts.get(key):
                points.append(f"{counts[key]} {key.replace('_', ' ')} of the {design['role']}")
        skipped = sum(counts.get("skipped", {}).values())
        if skipped:
            points.append(f"{skipped} skipped in the {design['role']}")
    return points


def unpaired(report, label):
    # A report that found a difference pairs no registers.
    if report["exit_code"] != 0 and "registers" not in report:
        return []
    golden, candidate = field(report, "registers.unpaired", label)
    problems = []
    if golden:
        problems.append(f"{golden} registers of the golden unpaired")
    if candidate:
        problems.append(f"{candidate} registers of the candidate unpaired")
    return problems


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listed(points, limit):
    points = sorted(points, key=natural)
    shown = ", ".join(points[:limit])
    return shown + (f" and {len(points) - limit} more" if len(points) > limit else "")


def buses(names):
    bits = {}
    singles = []
    for name in names:
        found = BUS_BIT.match(name)
        if found:
            bits.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            singles.append(name)
    words = []
    for base, indexes in bits.items():
        indexes.sort()
        if indexes == list(range(indexes[0], indexes[-1] + 1)):
            words.append(f"{base}[{indexes[0]}..{indexes[-1]}]" if len(indexes) > 1 else f"{base}[{indexes[0]}]")
        else:
            words.append(f"{base}[{len(indexes)} bits]")
    return sorted(words + singles)


def read_record(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Refused(f"cut record unreadable: {error}")
    if not lines or lines[0].split("\t") != list(RECORD_COLUMNS):
        raise Refused(f"cut record {path} has no header")
    for line in lines[1:]:
        columns = line.split("\t")
        if len(columns) != len(RECORD_COLUMNS) or columns[0] not in ("new", "held", "changed"):
            raise Refused(f"cut record line not read: {line}")
        rows.append(dict(zip(RECORD_COLUMNS, columns)))
    return rows


def proved(report, label, problems, shown, condition):
    differ = sorted(differing_points(report))
    if differ:
        problems.append(f"{len(differ)} differ {condition}: {listed(differ, shown)}")
    left = unanswered(report, label) + unpaired(report, label)
    if report["exit_code"] != 0 or report["end"] != "pass" or left:
        problems.append(f"{label} run not proved in full ({report['why'] or report['verdict']})"
                        + (f": {listed(left, shown)}" if left else ""))


def judge(args):
    reports = {label: load(args.folder, label) for label in RUNS}
    records = {label: read_record(os.path.join(args.folder, "cut", f"{label}.tsv")) for label in RUNS}
    problems = []

    for label in RUNS:
        report = reports[label]
        print(f"compare: {label} run exit {report['exit_code']} ({report['verdict']}) in "
              f"{report['resources']['wall_s']:.1f} s, {report['comparison']['compare_points_compared']} points "
              f"compared, {len(differing_points(report))} differ")

    # Cut points
    rows = [row for label in RUNS for row in records[label]]
    outside = sorted({row["instance"] for row in rows if not expected(args.expect, row["instance"])})
    if outside:
        problems.append(f"{len(outside)} cut outside the expected set: {listed(outside, args.shown)}")
    new_cells = [row for row in records["changed"] if row["kind"] == "new"]
    held_cells = [row for row in records["held"] if row["kind"] == "held"]
    cut_registers = [row for row in records["rest"] if row["kind"] == "changed"]
    if not new_cells or len(held_cells) != len(new_cells) or any(row["kind"] != "new" for row in records["changed"]):
        problems.append("the runs do not take out the same new registers")

    # New registers free, nothing else cut
    changed = reports["changed"]
    changed_points = differing_points(changed)
    unexpected = sorted(point for point in changed_points if not expected(args.expect, point))
    if unexpected:
        problems.append(f"{len(unexpected)} differ outside the expected set: {listed(unexpected, args.shown)}")
    if changed["exit_code"] == 0:
        problems.append("changed run found no difference, so the change is not seen")
    elif changed["exit_code"] == 2:
        left = unanswered(changed, "changed")
        problems.append(f"changed run gave no answer ({changed['why']}): {listed(left, args.shown)}")

    # New registers free, changed registers cut at their data pins
    proved(reports["rest"], "rest", problems, args.shown, "with the changed registers cut")

    # New registers held at the values that give the older function
    proved(reports["held"], "held", problems, args.shown, "with the new registers held")

    if problems:
        for problem in problems:
            print(f"FAIL compare: {problem}")
        return 1

    rest_equal = reports["rest"]["comparison"]["compare_points_compared"] - len(cut_registers)
    held_equal = reports["held"]["comparison"]["compare_points_compared"]
    new_registers = [row for row in new_cells if row["role"] == "register"]
    others = len(new_cells) - len(new_registers)
    parts = [f"{len(changed_points)} changed", f"{len(new_registers)} new register{'s' if len(new_registers) != 1 else ''}"]
    if others:
        parts.append(f"{others} other new cell{'s' if others != 1 else ''}")
    units = sorted({name.split(".")[0] for name in changed_points | {row["instance"] for row in new_cells}})
    print(f"compare: {rest_equal} points proved equal with the new registers free, {held_equal} with them held "
          f"at {', '.join(row['instance'] + '=' + row['value'] for row in held_cells)}")
    print(f"compare: {len(changed_points) + len(new_cells)} differ ({', '.join(parts)}), inside "
          f"{', '.join(units)} (expected): {', '.join(buses(changed_points | {row['instance'] for row in new_cells}))}")
    print("PASS compare")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", action="append", default=[], required=True, help="register names (regex)")
    parser.add_argument("--shown", type=int, default=16)
    parser.add_argument("folder", help="folder of the comparison, with cut/ and one folder for each run")
    args = parser.parse_args()
    try:
        return judge(args)
    except Refused as error:
        print(f"FAIL compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
