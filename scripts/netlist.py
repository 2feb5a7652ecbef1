# Flat gate netlist reader

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACROS = ("fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x64")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(expression, vectors):
    # a connection can be a net, a bit, a part of a bus or a concatenation
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result += bits(part, vectors)
        return result
    match = re.fullmatch(r"(\\\S+|[\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        return [expression]
    name, high, low = match.groups()
    name = plain(name)
    if high is None:
        if name in vectors:
            msb, lsb = vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.vectors = {}
        self.ports = {}
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);", text, re.M):
            for name in names.split(","):
                name = plain(name.strip())
                if msb:
                    self.vectors[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[name] = kind
        # instances: name -> (cell, {pin: [nets]})
        self.cells = {}
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\);", re.M | re.S)
        for cell, name, body in pattern.findall(text):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = bits(expression, self.vectors)
            self.cells[plain(name.strip())] = (cell, pins)
        self.assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M)
        # drivers and loads of every net
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def cell_kind(self, name):
        cell = self.cells[name][0]
        if cell in MACROS:
            return "memory"
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            return "flop"
        if cell.startswith("ICG"):
            return "gate"
        return "logic"


def unit_of(name):
    # u_ctrl is split by its submodules, the generate blocks counted together
    parts = plain(name).split(".")
    if parts[0] == "u_ctrl" and len(parts) > 2:
        return "u_ctrl." + re.sub(r"\[\d+\]", "", parts[1])
    if parts[0] == "u_ctrl":
        return "u_ctrl"
    return parts[0] if len(parts) > 1 else "top"
