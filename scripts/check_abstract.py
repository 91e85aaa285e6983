#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_TOLERANCE = 0.0005


class CheckError(Exception):
    pass


def netlist_ports(path, top):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].rstrip("(") == top
                continue
            if not inside:
                continue
            if words[0] == "endmodule":
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\?\S+)\s*;", line)
            if match:
                name = match.group(5).lstrip("\\")
                if match.group(2):
                    msb, lsb = int(match.group(3)), int(match.group(4))
                    step = -1 if msb >= lsb else 1
                    ports.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                else:
                    ports.append(name)
    if not ports:
        raise CheckError(f"no ports of module {top} in {path}")
    return ports


def def_die(path):
    units = None
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    raise CheckError(f"{path}: DIEAREA before UNITS")
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                if (x1, y1) != (0, 0):
                    raise CheckError(f"{path}: die does not start at the origin")
                return x2, y2
    raise CheckError(f"{path}: no DIEAREA")


def read_lef(path, top):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    found = False
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                found = words[1] == top
                section = "macro" if found else None
                continue
            if not found:
                continue
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if len(words) != 5:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
                else:
                    raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key == "END" and len(words) > 1 and words[1] == top:
                return macro
            elif key == "END" and section == "obs" and len(words) == 1:
                section = "macro"
            elif key not in ("FOREIGN", "CLASS", "DIRECTION", "PORT", "END", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    raise CheckError(f"{path}: no complete MACRO {top}")


def past_outline(box, width, height):
    x1, y1, x2, y2 = box
    return (x1 < -EDGE_TOLERANCE or y1 < -EDGE_TOLERANCE
            or x2 > width + EDGE_TOLERANCE or y2 > height + EDGE_TOLERANCE)


def touches_edge(box, width, height):
    x1, y1, x2, y2 = box
    return (x1 <= EDGE_TOLERANCE or y1 <= EDGE_TOLERANCE
            or x2 >= width - EDGE_TOLERANCE or y2 >= height - EDGE_TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef, args.top)
        width, height = def_die(args.layout)
        ports = netlist_ports(args.netlist, args.top)
    except (CheckError, OSError, ValueError, IndexError) as error:
        sys.exit(f"check_abstract: {error}")

    faults = []
    if macro["size"] is None:
        faults.append("no SIZE")
    elif any(abs(a - b) > EDGE_TOLERANCE for a, b in zip(macro["size"], (width, height))):
        faults.append(f"SIZE {macro['size'][0]} x {macro['size'][1]} differs from the die {width} x {height}")

    pins = macro["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [port for port in ports if port not in signal_pins]
    if missing:
        faults.append(f"{len(missing)} ports with no pin, such as {' '.join(missing[:5])}")
    extra = sorted(set(signal_pins) - set(ports))
    if extra:
        faults.append(f"{len(extra)} pins that are no port, such as {' '.join(extra[:5])}")

    for name, pin in sorted(signal_pins.items()):
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            if not touches_edge(box, width, height):
                faults.append(f"pin {name} shape on {layer} at {box} does not touch the die edge")

    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            if past_outline(box, width, height):
                faults.append(f"pin {name} shape on {layer} at {box} reaches past the die outline")
    for layer, boxes in sorted(macro["obstructions"].items()):
        for box in boxes:
            if past_outline(box, width, height):
                faults.append(f"obstruction on {layer} at {box} reaches past the die outline")

    for layer in args.obstruction_layers:
        if not macro["obstructions"].get(layer):
            faults.append(f"no obstruction on {layer}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no {name} pin")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != [args.supply_layer]:
            faults.append(f"{name} shapes on {' '.join(layers) or 'no layer'}, not {args.supply_layer} alone")

    supply_shapes = {name: len(pins[name]["shapes"]) for name in ("VDD", "VSS") if name in pins}
    lines = [
        f"abstract {args.lef}",
        f"size {width} x {height} um",
        f"signal pins {len(signal_pins)} of {len(ports)} ports",
        f"obstruction layers {' '.join(sorted(macro['obstructions']))}",
        f"supply shapes {' '.join(f'{name} {count}' for name, count in supply_shapes.items())} on {args.supply_layer}",
        f"faults {len(faults)}",
    ]
    lines.extend(f"  {fault}" for fault in faults)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:50]))
    if faults:
        sys.exit(f"check_abstract: {len(faults)} faults in {args.lef}")


if __name__ == "__main__":
    main()
