#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_ports.py
# Port slack of the Liberty views against the block
# -----------------------------------------------------------------------------
import argparse
import csv
import sys
import textwrap

CORNER_TAGS = {"slow": "SS", "typ": "TT", "fast": "FF"}
CHECKS = ("setup", "hold")
WAYS = ("view", "block", "undriven view")
FIELDS = ["group", "port", "direction", "check", "slack", "reference", "endpoint"]


class Fault(Exception):
    pass


# =============================================================================
# Session results
# =============================================================================
def read_result(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")

    reference = None
    if lines and lines[0].startswith("# reference "):
        words = lines.pop(0).split()
        if len(words) != 5:
            raise Fault(f"{path}: unparsed reference line")
        reference = (words[2], float(words[3]), float(words[4]))

    if not lines or lines[0].split("\t") != FIELDS:
        raise Fault(f"{path}: no port table")
    ports = {}
    for row in csv.DictReader(lines, delimiter="\t"):
        if None in row or None in row.values():
            raise Fault(f"{path}: unparsed line for {row.get('port')}")
        state = row["slack"]
        try:
            if state not in ("none", "constant0", "constant1"):
                state = float(state)
            shift = float(row["reference"])
        except ValueError:
            raise Fault(f"{path}: unparsed slack {row['slack']} for {row['port']}")
        ports[(row["port"], row["check"])] = {"group": row["group"], "state": state, "reference": shift}
    if not ports:
        raise Fault(f"{path}: no port")
    return reference, ports


# =============================================================================
# One corner
# =============================================================================
def compare_corner(corner, paths, tolerance):
    tag = CORNER_TAGS[corner]
    reference, block = read_result(paths["block"])
    if reference is None:
        raise Fault(f"{paths['block']}: no reference register")
    _, view = read_result(paths["view"])
    _, undriven = read_result(paths["undriven view"])

    faults = []
    for key in sorted((set(view) | set(undriven)) - set(block)):
        faults.append(f"{key[0]} {key[1]} at {tag}: timed in the view only")

    # The view's slack is counted from the block's reference register.
    states = {}
    for key, port in block.items():
        shift = port["reference"]
        found = {"block": port["state"]}
        for way, table in (("view", view), ("undriven view", undriven)):
            state = table[key]["state"] if key in table else "none"
            found[way] = state + shift if isinstance(state, float) else state
        states.setdefault(port["group"], {}).setdefault(key[1], {})[key[0]] = found

    rows = []
    for group, checks in states.items():
        row = {"group": group, "constant": True, "widest": None}
        for check in CHECKS:
            worst = {}
            for port, found in checks.get(check, {}).items():
                values = set(found.values())
                if len(values) == 1 and values <= {"constant0", "constant1"}:
                    continue
                row["constant"] = False
                for way, state in found.items():
                    if isinstance(state, str):
                        what = "no path" if state == "none" else state.replace("constant", "constant ")
                        faults.append(f"{group} {check} at {tag}: {what} for {port} in the {way}")
                    elif way not in worst or state < worst[way]:
                        worst[way] = state

                # Every port is held to the tolerance, which holds the group's worst to it too.
                if not any(isinstance(state, str) for state in found.values()):
                    difference = found["view"] - found["block"]
                    if row["widest"] is None or abs(difference) > abs(row["widest"]):
                        row["widest"] = difference
                    if abs(difference) > tolerance:
                        faults.append(f"{group} {check} at {tag}: {port} {found['view']:.2f} ps by the view, "
                                      f"{found['block']:.2f} ps by the block, {difference:+.2f} ps apart, "
                                      f"more than {tolerance:g} ps")
            if check not in checks:
                row["constant"] = False
                faults.append(f"{group} {check} at {tag}: no port")
            row[check] = worst
        rows.append(row)
    return tag, reference, rows, faults


def format_corner(tag, view, reference, rows):
    register, early, late = reference
    lines = [f"{tag}, {view}",
             f"The budgets count from {register},",
             f"which the clock reaches at {early:.2f} ps early and {late:.2f} ps late.",
             ""]
    header = (f"{'Group':<10} {'Setup (a)':>10} {'Setup (b)':>10} {'Diff':>7} "
              f"{'Hold (a)':>10} {'Hold (b)':>10} {'Diff':>7} {'Port diff':>10} "
              f"{'Drivers, setup':>15} {'Drivers, hold':>14}")
    lines += [header, "-" * len(header)]

    for row in rows:
        if row["constant"]:
            lines.append(f"{row['group']:<10} {'constant in the functional mode both ways':>52}")
            continue
        cells = []
        for check in CHECKS:
            worst = row[check]
            if len(worst) == len(WAYS):
                cells += [f"{worst['view']:>10.2f}", f"{worst['block']:>10.2f}",
                          f"{worst['view'] - worst['block']:>7.2f}"]
            else:
                cells += [f"{'missing':>10}", f"{'missing':>10}", f"{'':>7}"]
        cells.append(f"{row['widest']:>10.2f}" if row["widest"] is not None else f"{'':>10}")
        for check, width in (("setup", 15), ("hold", 14)):
            worst = row[check]
            if len(worst) == len(WAYS):
                cells.append(f"{worst['view'] - worst['undriven view']:>{width}.2f}")
            else:
                cells.append(f"{'':>{width}}")
        lines.append(f"{row['group']:<10} " + " ".join(cells))
    return lines


# =============================================================================
# Table and verdict
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "BLOCK", "VIEW", "UNDRIVEN"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    paragraphs = [
        f"Slack is in ps. (a) is the view of each corner in {args.views}, instantiated alone in "
        f"tests/cases/view_ports_top.v. (b) is the routed block, {args.block}. Diff is (a) minus (b), "
        "so a negative difference is a pessimistic view. Port diff is the largest difference "
        "of any one port of the group, setup or hold, and every port is held to the tolerance.",
        "Both ways read constraints/func.sdc as it stands, with its driving cell on every input "
        "(clk included) and its output loads. The views are written without the drivers, so the "
        "input slew and the driver delay are left to the top. The driver columns give how far they "
        "move (a), against the same view timed with the constraints that the views were written "
        "from. The view holds no register to count the budgets from, so (a) is counted from the "
        "block's reference register and takes the block's reconvergence credit on each port.",
    ]
    lines = ["Port timing of the Liberty views against the routed block, functional mode", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, width=88) + [""]

    faults = []
    corners = []
    for corner, block_path, view_path, undriven_path in args.corner:
        if corner not in CORNER_TAGS:
            faults.append(f"{corner} is no corner")
            continue
        paths = {"block": block_path, "view": view_path, "undriven view": undriven_path}
        try:
            tag, reference, rows, corner_faults = compare_corner(corner, paths, args.tolerance)
        except Fault as fault:
            faults.append(f"{CORNER_TAGS[corner]}: {fault}")
            continue
        corners.append(tag)
        faults += corner_faults
        lines += format_corner(tag, f"rideau_tnr_{corner}.lib", reference, rows) + [""]

    if faults:
        lines += [f"FAIL view-ports: {fault}" for fault in faults]
    else:
        lines.append(f"PASS view-ports: every port at {', '.join(corners)} within {args.tolerance:g} ps")

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
