#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BANKS = [f"u_bank{index}" for index in range(8)]
CORNERS = ["SS", "FF"]
TAP_COLUMNS = ["bank_pin", "north_tap", "south_tap", "north_gates", "south_gates"]
TAP_HEADINGS = ["Bank pin", "North tap", "South tap", "North gates", "South gates"]
GROUP_COLUMNS = ["group", "corner", "pins", "earliest", "mean", "latest", "skew"]
GROUP_NOTE = "earliest is the earliest early arrival, mean, latest and skew are of the late arrivals"
BOTH_LEVELS = "clk, both levels"

TITLE = re.compile(r"^Clock report of (\S+), layout run (\S+), written by ")
SECTION = re.compile(r"^[A-Z][A-Z ]*[A-Z]$")
NUMBER = re.compile(r"^-?\d+\.\d+$")
RANGE = re.compile(r"^-?\d+\.\d+--?\d+\.\d+$")


def fail(message):
    print(f"clock_tables: {message}")
    sys.exit(1)


def read_report(path):
    """Design, layout run and {title: [(line number, line)]} of each section."""
    if not path.is_file():
        fail(f"missing input {path}")
    lines = path.read_text().splitlines()
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        fail(f"{path}:1: no layout run named in the first line")

    sections = {}
    rows = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            rows = None
        elif rows is None and SECTION.match(line):
            if line in sections:
                fail(f"{path}:{number}: second {line} section")
            rows = sections[line] = []
        elif rows is not None:
            rows.append((number, line))
    return title.group(1), title.group(2), sections


def section(path, sections, title, columns):
    if title not in sections:
        fail(f"{path}: no {title} section")
    rows = sections[title]
    if not rows or rows[0][1].split() != columns:
        number = rows[0][0] if rows else "?"
        fail(f"{path}:{number}: unparsed {title} header")
    return rows[1:]


def check_corner(path, number, corner):
    if corner not in CORNERS:
        fail(f"{path}:{number}: corner {corner} is not one of {' '.join(CORNERS)}")


def read_taps(path, sections):
    """{(leaf, corner): [early-late or none of each tap]}"""
    taps = {}
    for number, line in section(path, sections, "TAPS", ["leaf", "corner"] + TAP_COLUMNS):
        fields = line.split()
        if len(fields) != 2 + len(TAP_COLUMNS) or not all(
                value == "none" or RANGE.match(value) for value in fields[2:]):
            fail(f"{path}:{number}: unparsed TAPS line: {line.strip()}")
        leaf, corner = fields[:2]
        if leaf not in BANKS:
            fail(f"{path}:{number}: leaf {leaf} is not a bank")
        check_corner(path, number, corner)
        if (leaf, corner) in taps:
            fail(f"{path}:{number}: second TAPS line of {leaf} at {corner}")
        taps[(leaf, corner)] = fields[2:]

    for corner in CORNERS:
        if not any(key[1] == corner for key in taps):
            fail(f"{path}: TAPS has no corner {corner}")
        for leaf in BANKS:
            if (leaf, corner) not in taps:
                fail(f"{path}: TAPS has no leaf {leaf} at {corner}")
    return taps


def read_groups(path, sections):
    """Group names in order, {(group, corner): [pins, earliest, mean, latest, skew]} and
    {corner: [latest, skew]} of clk across both levels."""
    groups = {}
    both_levels = {}
    names = [f"{bank} {kind}" for bank in BANKS for kind in ("clk", "SRAM")] + ["top clk", "top axi_clk"]
    for number, line in section(path, sections, "REGISTER GROUPS", GROUP_COLUMNS):
        if line.strip() == GROUP_NOTE:
            continue

        if line.startswith(BOTH_LEVELS):
            fields = line[len(BOTH_LEVELS):].split()
            if len(fields) != 3 or not all(NUMBER.match(value) for value in fields[1:]):
                fail(f"{path}:{number}: unparsed REGISTER GROUPS line: {line.strip()}")
            check_corner(path, number, fields[0])
            if fields[0] in both_levels:
                fail(f"{path}:{number}: second line of {BOTH_LEVELS} at {fields[0]}")
            both_levels[fields[0]] = fields[1:]
            continue

        fields = line.split()
        if len(fields) != 8 or not fields[3].isdigit() or not all(NUMBER.match(value) for value in fields[4:]):
            fail(f"{path}:{number}: unparsed REGISTER GROUPS line: {line.strip()}")
        owner, kind, corner = fields[:3]
        if owner != "top" and (owner not in BANKS or kind not in ("clk", "SRAM")):
            fail(f"{path}:{number}: group {owner} {kind} is neither a bank's nor the top's")
        check_corner(path, number, corner)
        name = f"{owner} {kind}"
        if (name, corner) in groups:
            fail(f"{path}:{number}: second line of {name} at {corner}")
        if name not in names:
            names.append(name)
        groups[(name, corner)] = fields[3:]

    for corner in CORNERS:
        if not any(key[1] == corner for key in groups):
            fail(f"{path}: REGISTER GROUPS has no corner {corner}")
        for name in names:
            if (name, corner) not in groups:
                fail(f"{path}: REGISTER GROUPS has no {name} at {corner}")
        if corner not in both_levels:
            fail(f"{path}: REGISTER GROUPS has no {BOTH_LEVELS} at {corner}")
    for name in names:
        counts = {groups[(name, corner)][0] for corner in CORNERS}
        if len(counts) > 1:
            fail(f"{path}: {name} has {' and '.join(sorted(counts))} pins at different corners")
    return names, groups, both_levels


def table(title, headings, rows):
    widths = [max(len(text) for text in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def cells(texts):
        return "  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip()

    body = [rule, cells(headings), rule] + [cells(row) for row in rows] + [rule]
    return [f".. table:: {title}", ""] + [f"   {text}" for text in body] + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="clock report of the hand-off")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design, run, sections = read_report(args.report)
    taps = read_taps(args.report, sections)
    names, groups, both_levels = read_groups(args.report, sections)

    # HEADER
    lines = [
        ".. Generated by scripts/clock_tables.py from the clock report",
        f"   {args.report} of {design}, layout run {run}.",
        "   It must not be edited by hand.",
        "",
    ]

    # TAP ARRIVALS
    rows = []
    for corner in CORNERS:
        for leaf in BANKS:
            rows.append([corner, leaf.removeprefix("u_bank")] + taps[(leaf, corner)])
    lines += table(f"Tap arrivals on {run}, early-late in ps", ["Corner", "Leaf"] + TAP_HEADINGS, rows)

    # REGISTER GROUPS
    headings = ["Group", "Pins"] + [f"{corner} {name}" for corner in CORNERS
                                    for name in ("earliest", "mean", "latest", "skew")]
    rows = []
    for name in names:
        row = [name, groups[(name, CORNERS[0])][0]]
        for corner in CORNERS:
            row += groups[(name, corner)][1:]
        rows.append(row)
    row = [BOTH_LEVELS, ""]
    for corner in CORNERS:
        row += ["", ""] + both_levels[corner]
    rows.append(row)
    lines += table(f"Register groups on {run} in ps", headings, rows)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"clock_tables: wrote {args.out} from layout run {run}")


if __name__ == "__main__":
    main()
