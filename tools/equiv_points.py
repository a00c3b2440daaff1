#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_points.py
# Verdict on a two-netlist comparison from the checker's reports
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys

POINT_SUFFIX = re.compile(r"(\$_\w+_)?(:\w+)?$")
VERDICTS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}
SIDE_COUNTS = ("one_sided", "agreed_open", "open", "broken")
RECORD_COLUMNS = ("kind", "instance", "cell", "role", "ported")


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


def load(path, exit_path, label):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Refused(f"{label} report unreadable: {error}")
    try:
        status = int(open(exit_path).read().strip())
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
    return points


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


def listed(points, limit):
    shown = ", ".join(points[:limit])
    return shown + (f" and {len(points) - limit} more" if len(points) > limit else "")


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
        if len(columns) != len(RECORD_COLUMNS) or columns[0] not in ("new", "changed"):
            raise Refused(f"cut record line not read: {line}")
        rows.append(dict(zip(RECORD_COLUMNS, columns)))
    return rows


def judge(args):
    changed_run = load(args.changed_report, args.changed_exit, "changed")
    rest_run = load(args.rest_report, args.rest_exit, "rest")
    record = read_record(args.record)
    problems = []

    for label, report in (("changed", changed_run), ("rest", rest_run)):
        print(f"compare: {label} run exit {report['exit_code']} ({report['verdict']}) in "
              f"{report['resources']['wall_s']:.1f} s, {report['comparison']['compare_points_compared']} points "
              f"compared, {len(differing_points(report))} differ")

    # Cut points
    new_cells = [row for row in record if row["kind"] == "new"]
    cut_registers = [row for row in record if row["kind"] == "changed"]
    outside = [row["instance"] for row in record if not expected(args.expect, row["instance"])]
    if outside:
        problems.append(f"{len(outside)} cut outside the expected set: {listed(outside, args.shown)}")

    # Run with the new registers cut
    changed_points = differing_points(changed_run)
    unexpected = sorted(point for point in changed_points if not expected(args.expect, point))
    if unexpected:
        problems.append(f"{len(unexpected)} differ outside the expected set: {listed(unexpected, args.shown)}")
    if changed_run["exit_code"] == 0:
        problems.append("changed run found no difference, so the change is not seen")
    elif changed_run["exit_code"] == 2:
        left = unanswered(changed_run, "changed")
        problems.append(f"changed run gave no answer ({changed_run['why']}): {listed(left, args.shown)}")

    # Run with the changed registers cut as well
    rest_points = sorted(differing_points(rest_run))
    if rest_points:
        problems.append(f"{len(rest_points)} differ with the changed registers cut: {listed(rest_points, args.shown)}")
    left = unanswered(rest_run, "rest")
    if rest_run["exit_code"] != 0 or rest_run["end"] != "pass" or left:
        problems.append(f"rest run not proved in full ({rest_run['why'] or rest_run['verdict']})"
                        + (f": {listed(left, args.shown)}" if left else ""))

    if problems:
        for problem in problems:
            print(f"FAIL compare: {problem}")
        return 1

    proved = rest_run["comparison"]["compare_points_compared"] - len(cut_registers)
    new_registers = [row for row in new_cells if row["role"] == "register"]
    new_gates = [row for row in new_cells if row["role"] == "clock gate"]
    others = len(new_cells) - len(new_registers) - len(new_gates)
    parts = [f"{len(changed_points)} changed", f"{len(new_registers)} new registers"]
    if new_gates:
        parts.append(f"{len(new_gates)} new clock gate{'s' if len(new_gates) > 1 else ''}")
    if others:
        parts.append(f"{others} other new cell{'s' if others > 1 else ''}")
    units = sorted({name.split(".")[0] for name in changed_points | {row["instance"] for row in new_cells}})
    where = f"all inside {units[0]}" if len(units) == 1 else "inside " + ", ".join(units)
    differ = len(changed_points) + len(new_registers)
    print(f"compare: {proved} points proved equal, {differ} differ ({', '.join(parts)}), {where} (expected)")
    print("PASS compare")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed-report", required=True)
    parser.add_argument("--changed-exit", required=True)
    parser.add_argument("--rest-report", required=True)
    parser.add_argument("--rest-exit", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--expect", action="append", default=[], required=True, help="register names (regex)")
    parser.add_argument("--shown", type=int, default=8)
    args = parser.parse_args()
    try:
        return judge(args)
    except Refused as error:
        print(f"FAIL compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
