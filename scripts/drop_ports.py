#!/usr/bin/env python3
"""Copy a flat netlist without some output ports, for a comparison that leaves them out.

usage: drop_ports.py IN.v OUT.v PORT...
"""
import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__.strip())
    source, target, ports = argv[1], argv[2], argv[3:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        declaration = re.compile(rf"^\s*output\s+(\[[^\]]+\]\s*)?{name}\s*;\s*\n", re.M)
        assignment = re.compile(rf"^\s*assign\s+{name}\s*=.*;\s*\n", re.M)
        listed = re.compile(rf"([(,]\s*){name}(\s*[,)])")
        if not declaration.search(text):
            sys.exit(f"drop_ports: no output {port} in {source}")
        width = declaration.search(text).group(1) or ""
        text = declaration.sub("", text, count=1)
        text = assignment.sub("", text)
        text = listed.sub(lambda match: match.group(1) if match.group(2).strip() == "," else match.group(2), text, count=1)
        # A port that a cell still drives stays as a wire of that cell.
        if re.search(rf"\.\w+\s*\(\s*{name}\s*\)", text):
            text = re.sub(r"(\bmodule\b[^;]*;\s*\n)", lambda match: match.group(1) + f"  wire {width}{port};\n", text, count=1)
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
