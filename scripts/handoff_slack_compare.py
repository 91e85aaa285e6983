#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)$")
MEASURED = re.compile(r"^handoff_(\w+)_(setup|hold)_(\w+)_ps$")


def fail(message):
    print(f"handoff_slack_compare: {message}")
    sys.exit(1)


def read_figures(path):
    if not path.is_file():
        fail(f"missing input {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = FIGURE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed figure line")
        figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measured", type=Path, nargs="+", help="figures of sessions on the hand-off constraints")
    parser.add_argument("--signed", type=Path, nargs="+", required=True, help="figures of flat timing")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    signed = {}
    for path in args.signed:
        signed.update(read_figures(path))
    rows = []
    misses = []
    for path in args.measured:
        for name, value in read_figures(path).items():
            match = MEASURED.match(name)
            if not match:
                fail(f"{path}: {name} is no hand-off slack")
            mode, side, corner = match.groups()
            reference = f"flat_{mode}_{side}_{corner}_ps"
            if reference not in signed:
                fail(f"no {reference} among the signed-off figures")
            diff = value - signed[reference]
            rows.append(f"{mode:<6} {corner:<6} {side:<6} {value:12.2f} {signed[reference]:12.1f} {diff:+10.2f}")
            if abs(diff) > args.tolerance_ps:
                misses.append(f"{mode} {side} slack {value:.2f} ps at {corner} against {signed[reference]:.1f} ps "
                              f"signed off, beyond {args.tolerance_ps:g} ps")
    if not rows:
        fail("no hand-off slack given")

    header = f"{'mode':<6} {'corner':<6} {'check':<6} {'handoff_ps':>12} {'signed_ps':>12} {'diff_ps':>10}"
    text = "\n".join([header] + rows) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    if misses:
        fail("; ".join(misses))


if __name__ == "__main__":
    main()
