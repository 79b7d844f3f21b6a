#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_timing.py: worst paths of both grades, side by side
# ----------------------------------------------------------------------

"""Compare the path classes of the 7200 grade and another grade.

Reads the tables of grade_timing.tcl, RUNS/GRADE/MODE_CORNER.tsv, for both
grades. A class whose setup slack moves by other than the period change
of its capturing clock is marked for reading. A class with negative
slack at the grade fails the run with exit code 1. A missing table, a row
that cannot be read or a class missing from one grade stops it with exit
code 2.
"""

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]
BASE = "7200"

# Periods in ps of the clocks that change with the grade
PERIODS = {
    "7200": {"clk_dfi": 1111, "clk_noc": 1000, "pclk": 10000, "scan_clk": 10000},
    "8000": {"clk_dfi": 1000, "clk_noc": 995, "pclk": 10000, "scan_clk": 10000},
}

# A class is marked when its setup change differs from the expected one
# by more than this, in ps
TOLERANCE = 2.0


class TableError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise TableError(f"missing table {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or line.startswith("class\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise TableError(f"{path}, line {number}: {len(fields)} fields, 5 expected")
        name, check, slack, start, end = fields
        if check not in ("setup", "hold"):
            raise TableError(f"{path}, line {number}: check {check}")
        if slack != "none":
            try:
                slack = float(slack)
            except ValueError:
                raise TableError(f"{path}, line {number}: slack {slack}")
        else:
            slack = None
        rows[(name, check)] = (slack, start, end)
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def unit(pin):
    """The unit of a start or end pin: its hierarchy without the cell"""
    if pin in ("-", ""):
        return "-"
    cell = pin.rsplit("/", 1)[0] if "/" in pin else pin
    parts = re.split(r"\.(?![^\[]*\])", cell)
    if len(parts) == 1:
        if "/" not in pin:
            return "port"
        return re.sub(r"_\d+(_\d+)?$", "_*", parts[0]) if parts[0].startswith("scan_lockup") else "top"
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1])


# The clock whose period, or whose period as a bound, each class follows.
# Half-cycle classes, lockup latches and the pairs of clocks without a
# bound have no entry and are read by hand.
CLASS_CLOCKS = [
    (r"^async:(rst_noc_n|test_trigger|scan_in\*)$", "clk_noc"),
    (r"^async:(rst_dfi_n|presetn)$", "clk_dfi"),
    (r"^port:ingress_(in|out)$", "clk_noc"),
    (r"^port:egress_(in|out)$", "clk_dfi"),
    (r"^port:(apb_in|apb_out|scan_out)$", "pclk"),
    (r"^(pulse_gate|test_mode_sync_stage[12]|port_enable):noc", "clk_noc"),
    (r"^(pulse_gate|test_mode_sync_stage[12]|port_enable):dfi", "clk_dfi"),
    (r"^clock:(clk_noc>clk_dfi|clk_dfi>clk_noc|scan_clk>clk_noc|scan_clk>clk_dfi|clk_noc>scan_clk)$", "clk_noc"),
    (r"^clock:(pclk>clk_dfi|clk_dfi>pclk|clk_dfi>scan_clk)$", "clk_dfi"),
]


def expected_change(name, grade, mode):
    """Setup change in ps of a class from 7200 to the grade, or None"""
    if mode == "shift":
        # scan_clk drives every tree, so only the bounds of the asynchronous
        # inputs follow the PLL clocks
        if re.match(r"^async:(rst_noc_n|rst_dfi_n|presetn|test_trigger)$", name):
            pass
        elif re.match(r"^(clock|fall_from|fall_to):|^lockup$", name):
            return None
        else:
            return 0.0
    match = re.match(r"^clock:(\w+)>(\w+)$", name)
    if match and match.group(1) == match.group(2):
        clock = match.group(1)
        return PERIODS[grade][clock] - PERIODS[BASE][clock]
    for pattern, clock in CLASS_CLOCKS:
        if re.match(pattern, name):
            return PERIODS[grade][clock] - PERIODS[BASE][clock]
    return None


def text(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Path classes of two grades side by side")
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--grade", required=True, choices=[grade for grade in PERIODS if grade != BASE])
    parser.add_argument("--summary", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        tables = {}
        for grade in (BASE, args.grade):
            for mode in MODES:
                for corner in CORNERS:
                    tables[(grade, mode, corner)] = read_table(args.runs / grade / f"{mode}_{corner}.tsv")
    except TableError as error:
        print(f"grade_timing: {error}: FAIL")
        return 2

    header = f"{'mode':8} {'corner':6} {'class':34} {'check':5} {BASE:>9} {args.grade:>9} {'change':>8} {'expected':>8}  start unit > end unit ({args.grade})"
    lines.append(header)
    marked = []
    for mode in MODES:
        for corner in CORNERS:
            base = tables[(BASE, mode, corner)]
            grade = tables[(args.grade, mode, corner)]
            if set(base) != set(grade):
                failures.append(f"{mode} {corner}: classes differ between the grades")
                continue
            for key in sorted(base):
                name, check = key
                slack_base = base[key][0]
                slack_grade, start, end = grade[key]
                if slack_base is None and slack_grade is None:
                    continue
                change = None
                if slack_base is not None and slack_grade is not None:
                    change = slack_grade - slack_base
                expected = expected_change(name, args.grade, mode) if check == "setup" else 0.0
                flag = ""
                if change is None:
                    flag = "  <- found in one grade only"
                elif expected is None:
                    if abs(change) > TOLERANCE:
                        flag = "  <- read"
                elif abs(change - expected) > TOLERANCE:
                    flag = "  <- read"
                if slack_grade is not None and slack_grade < 0:
                    flag += "  MISS"
                line = (f"{mode:8} {corner:6} {name:34} {check:5} {text(slack_base):>9} {text(slack_grade):>9} "
                        f"{text(change):>8} {text(expected):>8}  {unit(start)} > {unit(end)}{flag}")
                lines.append(line)
                if flag:
                    marked.append(line)

    lines.append("")
    lines.append(f"Marked for reading ({len(marked)}):")
    lines.extend(marked)
    misses = [line for line in marked if "MISS" in line]
    lines.append("")
    lines.append(f"grade_timing: {len(misses)} classes miss at the {args.grade} grade")
    output = "\n".join(lines) + "\n"
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(output)
    print(output, end="")
    if failures:
        for failure in failures:
            print(f"grade_timing: {failure}: FAIL")
        return 2
    if misses:
        print(f"grade_timing: the {args.grade} grade misses: FAIL")
        return 1
    print(f"grade_timing: every class meets at the {args.grade} grade: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
