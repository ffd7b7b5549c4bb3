#!/usr/bin/env python3
# ==============================================================================
# sim_chains.py : scan chain lengths traced through a netlist
# ==============================================================================

import argparse
import re
import sys


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty cells
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pin = None
        self.clock_gate = False
        self.flop = False

    def kind(self):
        inputs = [pin for pin, way in self.direction.items() if way == "input"]
        outputs = [pin for pin, way in self.direction.items() if way == "output"]
        if self.clock_gate:
            return "gate"
        if self.flop:
            return "scan" if {"SCD", "SCE"} <= set(inputs) else "flop"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", self.function.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        return "logic"


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = Cell(found.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'(direction|function|clocked_on|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;', line)
            if not found:
                if re.match(r'ff\s*\(', line):
                    cell.flop = True
                continue
            key, value = found.groups()
            if key == "direction" and pin:
                cell.direction[pin] = value
            elif key == "function" and pin:
                cell.function[pin] = value
            elif key == "clocked_on":
                cell.clock_pin = value.strip("() ")
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
    if not cells:
        raise TraceError(f"{path}: no cell read")
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,:;=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise TraceError(f"cannot read netlist text {text[position:match.start()].strip()[:40]!r}")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise TraceError(f"cannot read netlist text {text[position:].strip()[:40]!r}")
    return found


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or expected is not None and token != expected:
            raise TraceError(f"netlist: expected {expected!r}, found {token!r} near token {self.at}")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def expression(self):
        """A list of bit names, most significant first; None for an open pin."""
        token = self.peek()
        if token == ")":
            return None
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if re.match(r"\d+'", token):
            self.take()
            return ["'" + token.split("'")[1][1:]]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    with open(path) as file:
        reader = Reader(tokens_of(file.read()))
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.name())
        reader.take("(")
        while reader.peek() != ")":
            module.ports.append(reader.name())
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = int(reader.take())
                    reader.take(":")
                    low = int(reader.take())
                    reader.take("]")
                    width = (high, low)
                while True:
                    name = reader.name()
                    if word != "wire":
                        module.direction[name] = word
                    if width:
                        module.width[name] = width
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(";")
                    break
            elif word == "assign":
                left = reader.expression()
                reader.take("=")
                right = reader.expression()
                reader.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{path}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            else:
                cell = word[1:] if word.startswith("\\") else word
                name = reader.name()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    pins[pin] = reader.expression()
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, name, pins))
        reader.take("endmodule")
        modules[module.name] = module
    if not modules:
        raise TraceError(f"{path}: no module read")
    return modules


# ------------------------------------------------------------------------------
# Connectivity of one module
# ------------------------------------------------------------------------------

def bits_of(module, name):
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Graph:
    """Pins by net, with the hardened partitions below as cells of their own."""

    def __init__(self, module, cells, modules, allowed):
        self.module = module
        self.sinks = {}
        self.driver = {}
        self.instances = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        for cell_name, name, pins in module.instances:
            if cell_name in cells:
                directions = cells[cell_name].direction
            elif cell_name in modules:
                below = modules[cell_name]
                directions = {port: below.direction[port] for port in below.ports}
            elif any(re.fullmatch(pattern, cell_name) for pattern in allowed):
                continue
            else:
                raise TraceError(f"{module.name}: {name} is a {cell_name}, which no Liberty or netlist defines")
            self.instances[name] = (cell_name, pins)
            for pin, bits in pins.items():
                if bits is None:
                    continue
                if len(bits) == 1 and bits[0] in module.width:
                    bits = bits_of(module, bits[0])
                way = directions.get(pin)
                if way is None:
                    raise TraceError(f"{module.name}: {name} ({cell_name}) has no pin {pin}")
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and cell_name in cells else f"{pin}[{width - 1 - offset}]"
                    bit = self.net(bit)
                    if way == "output":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin_bit))
        for port in module.ports:
            for bit in bits_of(module, port):
                if module.direction[port] == "output":
                    self.sinks.setdefault(self.net(bit), []).append(("", bit))
                else:
                    self.driver[self.net(bit)] = ("", bit)

    def net(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise TraceError(f"{self.module.name}: assign loop at {bit}")
        return bit

    def pin_net(self, name, pin):
        cell_name, pins = self.instances[name]
        base, _, index = pin.partition("[")
        bits = pins.get(base)
        if bits is None:
            return None
        if len(bits) == 1 and bits[0] in self.module.width:
            bits = bits_of(self.module, bits[0])
        offset = len(bits) - 1 - int(index.rstrip("]")) if index else 0
        return self.net(bits[offset])


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

class Tracer:
    def __init__(self, cells, modules, allowed):
        self.cells = cells
        self.modules = modules
        self.allowed = allowed
        self.graphs = {}
        self.chains = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.cells, self.modules, self.allowed)
        return self.graphs[name]

    def clock_edge(self, graph, net):
        """Clock polarity at a register: 0 for the port's rising edge, 1 for its falling edge."""
        inverted = 0
        for _ in range(200):
            name, pin = graph.driver.get(net, (None, None))
            if name is None:
                raise TraceError(f"{graph.module.name}: clock net {net} has no driver")
            if name == "":
                return inverted
            cell_name, _ = graph.instances[name]
            cell = self.cells.get(cell_name)
            kind = cell.kind() if cell else "module"
            if kind == "buffer":
                net = graph.pin_net(name, next(p for p, w in cell.direction.items() if w == "input"))
            elif kind == "inverter":
                net = graph.pin_net(name, next(p for p, w in cell.direction.items() if w == "input"))
                inverted ^= 1
            elif kind == "gate":
                net = graph.pin_net(name, cell.clock_pin or "CLK")
            else:
                raise TraceError(f"{graph.module.name}: clock net {net} is driven by {name} ({cell_name})")
        raise TraceError(f"{graph.module.name}: clock path too deep at {net}")

    def next_stops(self, graph, net, inverted, seen):
        """Scan inputs, partition inputs or output ports that net reaches through buffers and inverters."""
        stops = []
        for name, pin in graph.sinks.get(net, []):
            if name == "":
                stops.append(("port", pin, inverted))
                continue
            cell_name, _ = graph.instances[name]
            cell = self.cells.get(cell_name)
            if cell is None:
                if pin.startswith("scan_in["):
                    stops.append(("module", (name, pin), inverted))
                continue
            kind = cell.kind()
            if kind == "scan" and pin == "SCD":
                stops.append(("flop", name, inverted))
            elif kind in ("buffer", "inverter") and name not in seen:
                seen.add(name)
                output = next(p for p, w in cell.direction.items() if w == "output")
                after = graph.pin_net(name, output)
                if after is not None:
                    stops += self.next_stops(graph, after, inverted ^ (kind == "inverter"), seen)
        return stops

    def trace(self, module_name, index):
        """Edges of the chain from scan_in[index] to scan_out[index], and its inversion."""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        graph = self.graph(module_name)
        net = graph.net(f"scan_in[{index}]")
        inverted = 0
        edges = []
        members = []
        visited = set()
        while True:
            stops = [stop for stop in self.next_stops(graph, net, inverted, set())
                     if not (stop[0] == "port" and not stop[1].startswith("scan_out["))]
            if len(stops) != 1:
                listed = ", ".join(f"{kind} {where}" for kind, where, _ in stops[:6])
                raise TraceError(f"{module_name} chain {index}: {net} reaches {len(stops)} scan stops ({listed})")
            kind, where, inverted = stops[0]
            if kind == "port":
                if where != f"scan_out[{index}]":
                    raise TraceError(f"{module_name}: chain {index} ends on {where}")
                break
            if kind == "flop":
                if where in visited:
                    raise TraceError(f"{module_name} chain {index}: loop at {where}")
                visited.add(where)
                cell_name, _ = graph.instances[where]
                cell = self.cells[cell_name]
                edges.append(self.clock_edge(graph, graph.pin_net(where, cell.clock_pin or "CLK")))
                members.append(where)
                net = graph.pin_net(where, "Q")
                if net is None:
                    raise TraceError(f"{module_name} chain {index}: {where} has no Q net")
            else:
                name, pin = where
                cell_name, _ = graph.instances[name]
                below = int(pin[len("scan_in["):-1])
                below_edges, below_inverted, below_members = self.trace(cell_name, below)
                clock_net = graph.pin_net(name, "clk")
                shift = self.clock_edge(graph, clock_net)
                edges += [edge ^ shift for edge in below_edges]
                members += [f"{name}/{member}" for member in below_members]
                inverted ^= below_inverted
                net = graph.pin_net(name, f"scan_out[{below}]")
                if net is None:
                    raise TraceError(f"{module_name}: {name} scan_out[{below}] is open")
        self.chains[key] = (edges, inverted, members)
        return self.chains[key]

    def registers(self, module_name):
        """Every register below module_name, partitions included."""
        graph = self.graph(module_name)
        found = []
        for name, (cell_name, _) in graph.instances.items():
            if cell_name in self.cells and self.cells[cell_name].kind() in ("scan", "flop"):
                found.append(name)
            elif cell_name in self.modules:
                found += [f"{name}/{member}" for member in self.registers(cell_name)]
        return found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, help="expected chain count; the scan ports' width by default")
    parser.add_argument("--allow", action="append", default=[], help="cells left out of the trace (regular expression)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        modules = {}
        for path in arguments.netlist:
            modules.update(read_netlist(path))
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        # The chain count is the width of the netlist's own scan ports, so
        # that a level whose chains were added or removed is traced whole.
        # Both ports must agree, with each other and with --chains if given.
        top = modules[arguments.top]
        widths = {}
        for port in ("scan_in", "scan_out"):
            widths[port] = len(bits_of(top, port)) if port in top.width else (1 if port in top.ports else 0)
        chains = widths["scan_in"]
        if chains == 0 or widths["scan_out"] != chains:
            raise TraceError(f"{arguments.top} has {widths['scan_in']} scan_in and {widths['scan_out']} scan_out bits")
        if arguments.chains is not None and arguments.chains != chains:
            raise TraceError(f"{arguments.top} has {chains} scan chains, and --chains says {arguments.chains}")
        print(f"{arguments.top}: {chains} scan chains")
        tracer = Tracer(cells, modules, arguments.allow)
        lines = []
        on_chains = set()
        for index in range(chains):
            edges, inverted, members = tracer.trace(arguments.top, index)
            if not edges:
                raise TraceError(f"chain {index} holds no register")
            lost = sum(1 for before, after in zip(edges, edges[1:]) if before == 0 and after == 1)
            latency = len(edges) - lost
            falling = sum(edges)
            on_chains.update(members)
            lines.append(f"{index} {len(edges)} {latency} {inverted}")
            print(f"chain {index:2}: {len(edges):5} registers, {falling:3} on the falling edge, "
                  f"shift latency {latency:5}, {'inverted' if inverted else 'not inverted'}")
        registers = tracer.registers(arguments.top)
        missing = [name for name in registers if name not in on_chains]
        print(f"{len(on_chains)} of {len(registers)} registers on the chains")
        if missing:
            raise TraceError(f"{len(missing)} registers on no chain, for example {', '.join(missing[:4])}")
    except (TraceError, OSError, ValueError) as error:
        print(f"sim_chains.py: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
