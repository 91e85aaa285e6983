#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one clock gate's enable tied low.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("gate", help="instance name of the gate cell, as the netlist escapes it")
    args = parser.parse_args()

    text = args.netlist.read_text()
    start = text.find(args.gate)
    if start < 0:
        sys.exit(f"tie_gate_enable: no instance {args.gate} in {args.netlist}")
    end = text.find(");", start)
    cell = text[start:end]
    tied, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b0)", cell)
    if count != 1:
        sys.exit(f"tie_gate_enable: {count} enable pins on {args.gate}, one was expected")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start] + tied + text[end:])


if __name__ == "__main__":
    main()
