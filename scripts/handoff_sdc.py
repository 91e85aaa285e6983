#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
LOCAL_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\b")


def fail(message):
    print(f"handoff_sdc: {message}")
    sys.exit(1)


def expand(path, seen):
    """Lines of an SDC with the files it sources from its own folder put in place."""
    if not path.is_file():
        fail(f"missing input {path}")
    if path in seen:
        fail(f"{path} sources itself")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        local = LOCAL_SOURCE.match(line)
        if local:
            lines += expand(path.parent / local.group(1), seen + [path])
        else:
            lines.append((path, number, line))
    return lines


def read_references(paths, level, mode):
    """{(clock, corner): (sinks, mean, early, late, register)} for one level and mode."""
    found = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing input {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 8)
            if len(fields) != 9:
                fail(f"{path}:{number}: unparsed reference line")
            if fields[0] != level or fields[1] != mode:
                continue
            clock, corner = fields[2], fields[3]
            try:
                found[(clock, corner)] = (int(fields[4]), float(fields[5]), float(fields[6]), float(fields[7]), fields[8])
            except ValueError:
                fail(f"{path}:{number}: unparsed reference line")
    return found


def describe_layout(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"missing input {report}")
    data = json.loads(report.read_text())
    defs = [digest for name, digest in data.get("inputs", {}).items() if name.endswith("final.def")]
    if "verdict" not in data or len(defs) != 1:
        fail(f"{report} gives no verdict or no single final.def")
    return f"{folder} (sign-off {data['verdict']}, final.def {defs[0][:12]})"


def resolve(lines, clocks, references, corner):
    """The constraint lines with each referenced delay turned into a fixed value at the corner."""
    out = []
    for path, number, line in lines:
        if HELPER.match(line):
            continue
        if REFERENCE.match(line):
            continue
        delay = DELAY.match(line)
        if delay:
            indent, direction, variable, side, value, rest = delay.groups()
            if variable not in clocks:
                fail(f"{path}:{number}: {variable} is not a mean-arrival reference")
            clock = clocks[variable]
            if (clock, corner) not in references:
                fail(f"no reference of {clock} at {corner}")
            early, late = references[(clock, corner)][2:4]
            # Launch at an input counts from the late arrival for setup and the early one for hold,
            # capture at an output the other way round.
            if direction == "input":
                fixed = float(value) + (late if side == "max" else early)
            else:
                fixed = float(value) - (early if side == "max" else late)
            out.append(f"{indent}set_{direction}_delay -clock {clock} -{side} {fixed:.3f} {rest}")
            continue
        if LEFTOVER.search(line):
            fail(f"{path}:{number}: unresolved line: {line.strip()}")
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=Path, help="the mode's constraints, such as constraints/careen_l1d.func.sdc")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--references", type=Path, nargs="+", required=True)
    parser.add_argument("--layout", type=Path, nargs="+", required=True, help="sign-off folders the references come from")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--out-dir", type=Path, required=True)
    args = parser.parse_args()

    lines = expand(args.sdc, [])
    clocks = {}
    for path, number, line in lines:
        reference = REFERENCE.match(line)
        if reference:
            clocks[reference.group(1)] = reference.group(2)
    if not clocks:
        fail(f"{args.sdc} takes no mean-arrival reference")
    references = read_references(args.references, args.level, args.mode)
    bodies = {corner: resolve(lines, clocks, references, corner) for corner in args.corners}
    layouts = ", ".join(describe_layout(folder) for folder in args.layout)
    sources = " and ".join(sorted({str(path) for path, _, _ in lines}, key=lambda name: name != str(args.sdc)))

    args.out_dir.mkdir(parents=True, exist_ok=True)
    for corner in args.corners:
        body = bodies[corner]
        header = [
            f"# Written by scripts/handoff_sdc.py from {sources}, corner {corner}",
            f"# Layout run {args.run}: {layouts}",
            "# Port delays count from the clock edge and include the arrival of the built tree at the reference",
            "# register, the one nearest the mean arrival of the clock's registers at every corner:",
        ]
        for clock in sorted(set(clocks.values())):
            sinks, mean, early, late, register = references[(clock, corner)]
            header.append(f"#   {clock}: {register}, early {early:.3f} ps, late {late:.3f} ps "
                          f"(mean of {sinks} registers {mean:.3f} ps)")
        header.append("")
        while body and not body[-1].strip():
            body.pop()
        footer = ["", "# PROPAGATED CLOCKS", "set_propagated_clock [all_clocks]"]
        path = args.out_dir / f"{args.level}.{args.mode}.{corner}.sdc"
        path.write_text("\n".join(header + body + footer) + "\n")
        print(f"handoff_sdc: wrote {path}")


if __name__ == "__main__":
    main()
