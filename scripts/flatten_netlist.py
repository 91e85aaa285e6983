#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.#=]")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def ref_text(bit):
    name, index = bit
    return escaped(name) if index is None else f"{escaped(name)}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb)
        self.wires = []
        self.instances = []    # (master, name, [(pin, [bit names])])

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"{self.path}: unparsed statement starting '{keyword}'")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(plain(self.take()))
        self.take("(")
        while self.peek() != ")":
            module.port_order.append(plain(self.take()))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout"):
                msb, lsb = self.range()
                names = self.name_list()
                for name in names:
                    module.ports[name] = (keyword, msb, lsb)
            elif keyword == "wire":
                msb, lsb = self.range()
                if msb is not None:
                    raise NetlistError(f"{self.path}: vector wire in {module.name} is not supported")
                module.wires.extend(self.name_list())
            elif keyword in ("assign", "reg", "always", "initial"):
                raise NetlistError(f"{self.path}: unsupported statement '{keyword}' in {module.name}")
            else:
                module.instances.append(self.instance(plain(keyword)))

    def name_list(self):
        names = [plain(self.take())]
        while self.peek() == ",":
            self.take(",")
            names.append(plain(self.take()))
        self.take(";")
        return names

    def instance(self, master):
        name = plain(self.take())
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            bits = self.expression()
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, pins

    # Bits of a connection, most significant first, as bus bits or whole
    # names that the caller expands.
    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        if re.fullmatch(r"\d+'.*", token):
            raise NetlistError(f"{self.path}: constant {token} in a connection is not supported")
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part select of {name} is not supported")
            self.take("]")
            return [("bit", name, index)]
        return [("name", name, None)]


def expand(module, refs):
    bits = []
    for kind, name, index in refs:
        if kind == "bit":
            bits.append((name, index))
        elif name in module.ports:
            bits.extend(module.port_bits(name))
        else:
            bits.append((name, None))
    return bits


# Masters with no signal pin: fillers, taps and decaps
def physical_masters(lef_paths):
    signal = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    signal.setdefault(macro, False)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and macro:
                    if words[1].rstrip(";") not in ("POWER", "GROUND"):
                        signal[macro] = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not signal:
        raise NetlistError("no MACRO found in the LEF files")
    return {name for name, has_signal in signal.items() if not has_signal}


def declaration_lines(module, port_order):
    lines = []
    for name in port_order:
        direction, msb, lsb = module.ports[name]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f" {direction}{width} {escaped(name)};")
    return lines


def instance_text(master, name, pins):
    parts = []
    for pin, bits in pins:
        if not bits:
            parts.append(f".{escaped(pin)}()")
        elif len(bits) == 1:
            parts.append(f".{escaped(pin)}({ref_text(bits[0])})")
        else:
            parts.append(f".{escaped(pin)}({{" + ",\n    ".join(ref_text(bit) for bit in bits) + "})")
    return f" {master} {escaped(name)} (" + ",\n    ".join(parts) + ");"


def write_module(out, module, instances, wires):
    out.write(f"module {escaped(module.name)} (" + ",\n    ".join(escaped(n) for n in module.port_order) + ");\n")
    out.write("\n".join(declaration_lines(module, module.port_order)) + "\n\n")
    for wire in wires:
        out.write(f" wire {escaped(wire)};\n")
    out.write("\n")
    for master, name, pins in instances:
        out.write(instance_text(master, name, pins) + "\n")
    out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hier", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            with open(path) as netlist:
                found = Parser(netlist.read(), path).modules()
            for name in found:
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
            modules.update(found)
        physical = physical_masters(args.lef)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        top = modules[args.top]

        # HIERARCHICAL NETLIST
        removed = 0
        kept = {}
        for name, module in modules.items():
            kept[name] = [(master, inst, [(pin, expand(module, refs)) for pin, refs in pins])
                          for master, inst, pins in module.instances if master not in physical]
            removed += len(module.instances) - len(kept[name])
        with open(args.hier, "w") as out:
            out.write(f"// generated by scripts/flatten_netlist.py from {' '.join(args.netlists)}\n")
            for name in [args.top] + [n for n in modules if n != args.top]:
                write_module(out, modules[name], kept[name], modules[name].wires)

        # FLAT NETLIST
        flat_instances = []
        flat_wires = list(top.wires)
        blocks = 0
        for master, name, pins in kept[args.top]:
            if master not in modules:
                flat_instances.append((master, name, pins))
                continue
            if any(inst[0] in modules for inst in kept[master]):
                raise NetlistError(f"{master} holds further modules, which are not supported")
            block = modules[master]
            blocks += 1
            outer = {}
            for pin, bits in pins:
                if pin not in block.ports:
                    raise NetlistError(f"{name}: {master} has no port {pin}")
                inner = block.port_bits(pin)
                if bits and len(bits) != len(inner):
                    raise NetlistError(f"{name}.{pin}: {len(bits)} bits connected to a {len(inner)}-bit port")
                outer.update(zip(inner, bits))
            local = {}

            def rename(bit):
                if bit in outer:
                    return outer[bit]
                if bit not in local:
                    local[bit] = (f"{name}/{bit_name(bit)}", None)
                    flat_wires.append(local[bit][0])
                return local[bit]

            for cell_master, cell_name, cell_pins in kept[master]:
                flat_pins = [(pin, [rename(bit) for bit in bits]) for pin, bits in cell_pins]
                flat_instances.append((cell_master, f"{name}/{cell_name}", flat_pins))
        with open(args.flat, "w") as out:
            out.write(f"// generated by scripts/flatten_netlist.py from {' '.join(args.netlists)}\n")
            write_module(out, top, flat_instances, flat_wires)
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"flatten_netlist: {error}")

    print(f"flatten_netlist: {removed} physical-only cells left out, {blocks} blocks flattened, "
          f"{len(flat_instances)} instances in {args.flat}")


if __name__ == "__main__":
    main()
