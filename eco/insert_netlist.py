#!/usr/bin/env python3
"""Turn a flat gate-level module into a Tcl list of its ports and cells for the ECO stage."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    position = 0
    result = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return result
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
        position = match.end()


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "")

    def take(self, value=None, kind=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("the text ends too early")
        if (value is not None and item[1] != value) or (kind is not None and item[0] != kind):
            raise NetlistError(f"expected {value or kind}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def take_if(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False

    def range(self):
        """[msb:lsb] as a list of indices, msb first, or None."""
        if not self.take_if("["):
            return None
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression(self, widths):
        """Bits of a connection, msb first: names of nets or constants 0 and 1."""
        kind, value = self.peek()
        if kind == "constant":
            self.index += 1
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"undefined constant {value}")
            number = int(digits[1:].replace("_", ""), base)
            width = int(width) if width else max(1, number.bit_length())
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        if value == "{" and kind == "symbol":
            self.index += 1
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take_if("}"):
                    return bits
                self.take(",")
        name = self.take(kind="name")
        if self.take_if("["):
            first = int(self.take(kind="number"))
            if self.take_if(":"):
                last = int(self.take(kind="number"))
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        indices = widths.get(name)
        if indices is None:
            return [name]
        return [f"{name}[{bit}]" for bit in indices]


def read_module(path, top):
    parser = Parser(tokens(Path(path).read_text()))
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            parser.index += 1
            continue
        parser.take("module")
        name = parser.take(kind="name")
        if name != top:
            while parser.take() != "endmodule":
                pass
            continue
        return parse_body(parser, name)
    raise NetlistError(f"{path} has no module {top}")


def parse_body(parser, module):
    port_order = []
    widths = {}
    directions = {}
    cells = []
    aliases = []

    if parser.take_if("("):
        while not parser.take_if(")"):
            if parser.peek()[1] in ("input", "output", "inout"):
                raise NetlistError(f"{module}: ports declared in the header are not read")
            port_order.append(parser.take(kind="name"))
            parser.take_if(",")
    parser.take(";")

    while True:
        keyword = parser.take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            parser.take_if("wire")
            indices = parser.range()
            while True:
                name = parser.take(kind="name")
                if indices is not None:
                    widths[name] = indices
                if keyword != "wire":
                    directions[name] = keyword
                if parser.take_if(";"):
                    break
                parser.take(",")
        elif keyword == "assign":
            left = parser.expression(widths)
            parser.take("=")
            right = parser.expression(widths)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{module}: assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        else:
            master = keyword
            if parser.take_if("#"):
                raise NetlistError(f"{module}: parameters on {master} are not read")
            instance = parser.take(kind="name")
            pins = []
            parser.take("(")
            while not parser.take_if(")"):
                parser.take(".")
                pin = parser.take(kind="name")
                parser.take("(")
                bits = [] if parser.peek()[1] == ")" else parser.expression(widths)
                parser.take(")")
                if len(bits) > 1:
                    raise NetlistError(f"{instance}/{pin}: {len(bits)} bits on one cell pin")
                if bits:
                    pins.append((pin, bits[0]))
                parser.take_if(",")
            parser.take(";")
            cells.append((instance, master, pins))

    for name in port_order:
        if name not in directions:
            raise NetlistError(f"{module}: port {name} has no direction")
    return port_order, widths, directions, cells, aliases


def merge_aliases(ports, aliases, cells):
    """One name for each group of nets that assign statements join, a port bit where the group has one."""
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for left, right in aliases:
        parent[find(left)] = find(right)
    groups = {}
    for name in list(parent):
        groups.setdefault(find(name), []).append(name)
    rename = {}
    for members in groups.values():
        named_ports = [name for name in members if name in ports]
        constants = [name for name in members if name.startswith("1'b")]
        if len(named_ports) + len(constants) > 1:
            raise NetlistError(f"assign joins {', '.join(sorted(named_ports + constants))}")
        chosen = (named_ports or constants or sorted(members))[0]
        for name in members:
            rename[name] = chosen
    return [(instance, master, [(pin, rename.get(net, net)) for pin, net in pins])
            for instance, master, pins in cells]


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise NetlistError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("--top", required=True, help="module to read")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    try:
        port_order, widths, directions, cells, aliases = read_module(arguments.netlist, arguments.top)
        ports = {}
        for name in port_order:
            for bit in ([f"{name}[{index}]" for index in widths[name]] if name in widths else [name]):
                ports[bit] = directions[name]
        cells = merge_aliases(ports, aliases, cells)
        names = [instance for instance, _, _ in cells]
        if len(set(names)) != len(names):
            raise NetlistError("an instance name is used twice")

        # Every port bit reaches a cell
        used = {net for _, _, pins in cells for _, net in pins}
        unused = [bit for bit in ports if bit not in used]
        if unused:
            raise NetlistError(f"{len(unused)} port bits reach no cell, the first {unused[0]}")

        lines = [f"# Ports and cells of {arguments.top}, from {arguments.netlist}", "", "set eco_ports {"]
        lines += [f"  {tcl_word(bit)} {direction}" for bit, direction in ports.items()]
        lines += ["}", "", "set eco_cells {"]
        for instance, master, pins in cells:
            connections = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in pins)
            lines.append(f"  {{{tcl_word(instance)} {tcl_word(master)} {{{connections}}}}}")
        lines += ["}", ""]
        Path(arguments.out).write_text("\n".join(lines))
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"insert_netlist: {error}", file=sys.stderr)
        return 1

    print(f"{arguments.top}: {len(ports)} port bits, {len(cells)} cells, "
          f"{len(used - set(ports))} internal nets and constants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
