#!/usr/bin/env python3
"""Scan flush of the tile's and the top's gate-level netlists in Icarus Verilog."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBRARY_FLAVOURS = ("LVT", "SLVT", "RVT")
TILE_MODULE = "mlse_tile"
TIMEOUT_SECONDS = {"netlist": 600, "compile": 600, "simulation": 900}


class CheckError(Exception):
    pass


# Liberty

def liberty_files():
    files = []
    for family in LIBRARY_FAMILIES:
        for flavour in LIBRARY_FLAVOURS:
            found = glob.glob(os.path.join(KIT_LIB_DIR, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {family} {flavour} TT Liberty file in {KIT_LIB_DIR}, found {len(found)}")
            files.append(found[0])
    return files


LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)'
    r'|\b(direction|function|next_state|clocked_on|clear|preset|data_in|enable|clear_preset_var1|clear_preset_var2)'
    r'\s*:\s*"?([^";\n]*)"?\s*;')
STATE_ATTRIBUTES = ("next_state", "clocked_on", "clear", "preset", "data_in", "enable", "clear_preset_var1",
                    "clear_preset_var2")


def read_liberty(paths):
    """Pins, directions and functions of every cell, and the state group of each flop or latch."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        group = None
        for match in LIBERTY_ITEM.finditer(text):
            group_kind, group_name, attribute, value = match.groups()
            if group_kind == "cell":
                cell = {"pins": {}, "state": None, "sequential": False, "order": []}
                cells[group_name] = cell
                group = None
            elif cell is None:
                continue
            elif group_kind == "pin":
                group = {"direction": None, "function": None}
                cell["pins"][group_name] = group
                cell["order"].append(group_name)
            elif group_kind in ("ff", "latch"):
                names = [name.strip() for name in group_name.split(",")]
                group = {"kind": group_kind, "names": names}
                group.update({name: None for name in STATE_ATTRIBUTES})
                cell["state"] = group
                cell["sequential"] = True
            elif group_kind == "statetable":
                cell["sequential"] = True
                group = None
            elif group is not None and attribute in group:
                group[attribute] = value.strip()
    return cells


def parse_function(expression):
    """Syntax tree of a Liberty boolean function: ('var', name), ('const', bit), ('not', a) or (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def both():
        tree = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, unary())
        return tree

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        tree = primary()
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def primary():
        if peek() is None:
            raise CheckError(f"Liberty function {expression!r} ends early")
        token = take()
        if token == "(":
            tree = either()
            if peek() != ")":
                raise CheckError(f"unbalanced Liberty function {expression!r}")
            take()
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"unparsed Liberty function {expression!r}")
        return ("var", token)

    tree = either()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function {expression!r}")
    return tree


def evaluate(expression, values):
    """Value of a Liberty boolean function for the given pin values."""
    def value(tree):
        kind = tree[0]
        if kind == "const":
            return tree[1]
        if kind == "var":
            if tree[1] not in values:
                raise CheckError(f"Liberty function {expression!r} reads {tree[1]}, which is not given")
            return values[tree[1]]
        if kind == "not":
            return 1 - value(tree[1])
        left, right = value(tree[1]), value(tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]
    return value(parse_function(expression))


def verilog_function(expression):
    def text(tree):
        kind = tree[0]
        if kind == "const":
            return f"1'b{tree[1]}"
        if kind == "var":
            return tree[1]
        if kind == "not":
            return f"~{text(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(tree[1])} {operator} {text(tree[2])})"
    return text(parse_function(expression))


def classify_cells(cells, used):
    """Role of each used cell in a chain: scan flop with its polarity, buffer, inverter or other."""
    roles = {}
    for name in used:
        cell = cells.get(name)
        if cell is None:
            continue
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        state = cell["state"]
        if state is not None and state["kind"] == "ff" and "SI" in inputs and "SE" in inputs:
            # In shift mode the next state must follow SI alone, whatever D holds.
            variable, inverse = state["names"]
            polarity = {}
            for pin in outputs:
                results = set()
                for scan_bit in (0, 1):
                    for data_bit in (0, 1):
                        values = {pin_name: 0 for pin_name in inputs}
                        values.update({"SE": 1, "SI": scan_bit, "D": data_bit})
                        next_state = evaluate(state["next_state"], values)
                        stored = {variable: next_state, inverse: 1 - next_state}
                        results.add((scan_bit, evaluate(cell["pins"][pin]["function"], stored)))
                if results == {(0, 0), (1, 1)}:
                    polarity[pin] = 0
                elif results == {(0, 1), (1, 0)}:
                    polarity[pin] = 1
                else:
                    raise CheckError(f"{name}: output {pin} does not follow SI in shift mode")
            roles[name] = ("flop", polarity)
        elif state is not None and state["kind"] == "latch" and state["data_in"] in inputs:
            # A lockup latch passes the chain on with no shift of its own.
            variable, inverse = state["names"]
            polarity = {}
            for pin in outputs:
                function = cell["pins"][pin]["function"]
                if function in (variable, f"({variable})"):
                    polarity[pin] = 0
                elif function in (inverse, f"({inverse})", f"!{variable}", f"({variable})'"):
                    polarity[pin] = 1
            roles[name] = ("lockup", (state["data_in"], polarity)) if polarity else ("sequential", None)
        elif cell["sequential"]:
            roles[name] = ("sequential", None)
        elif len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]:
            function = cell["pins"][outputs[0]]["function"]
            truth = tuple(evaluate(function, {inputs[0]: bit}) for bit in (0, 1))
            if truth == (0, 1):
                roles[name] = ("buffer", (inputs[0], outputs[0], 0))
            elif truth == (1, 0):
                roles[name] = ("buffer", (inputs[0], outputs[0], 1))
            else:
                roles[name] = ("logic", None)
        else:
            roles[name] = ("logic", None)
    return roles


def cell_model(name, cell):
    """Verilog model of one Liberty cell: one assign an output, and an always block for a flop or latch."""
    pins = cell["order"]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        direction = cell["pins"][pin]["direction"]
        if direction not in ("input", "output"):
            raise CheckError(f"{name}: pin {pin} has direction {direction}")
        lines.append(f"  {direction} {pin};")
    state = cell["state"]
    if state is not None:
        variable, inverse = state["names"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {inverse} = ~{variable};")
        branches = []
        events = []
        if state["clear"]:
            lines.append(f"  wire state_clear = {verilog_function(state['clear'])};")
            branches.append(("state_clear", "1'b0"))
            events.append("posedge state_clear")
        if state["clear"] and state["preset"] and state["clear_preset_var1"] != "L":
            raise CheckError(f"{name}: clear and preset together give {state['clear_preset_var1']}, not modelled")
        if state["preset"]:
            lines.append(f"  wire state_preset = {verilog_function(state['preset'])};")
            branches.append(("state_preset", "1'b1"))
            events.append("posedge state_preset")
        if state["kind"] == "ff":
            clock = parse_function(state["clocked_on"] or "")
            if clock[0] == "var":
                events.insert(0, f"posedge {clock[1]}")
            elif clock[0] == "not" and clock[1][0] == "var":
                events.insert(0, f"negedge {clock[1][1]}")
            else:
                raise CheckError(f"{name}: flop clocked on {state['clocked_on']!r}")
            update = f"{variable} <= {verilog_function(state['next_state'])};"
            lines.append(f"  always @({' or '.join(events)})")
        else:
            lines.append(f"  wire state_enable = {verilog_function(state['enable'])};")
            update = f"if (state_enable) {variable} <= {verilog_function(state['data_in'])};"
            lines.append("  always @*")
        body = ""
        for signal, value in branches:
            body += f"if ({signal}) {variable} <= {value}; else "
        lines.append(f"    {body}{update}")
    elif cell["sequential"]:
        raise CheckError(f"{name}: no model for a cell of this kind")
    for pin in pins:
        info = cell["pins"][pin]
        if info["direction"] == "output":
            if not info["function"]:
                raise CheckError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_function(info['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def pin_direction(cells, cell_name, pin, tile_ports):
    if cell_name == TILE_MODULE:
        return tile_ports.get(pin)
    cell = cells.get(cell_name)
    if cell is None or pin not in cell["pins"]:
        return None
    return cell["pins"][pin]["direction"]


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """One flat module as OpenROAD writes it: ports, instances with their pin connections, and assigns."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.name = None
        self.parse()

    def parse(self):
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
        self.tokens = tokens
        self.position = 0
        if self.take() != "module":
            raise CheckError(f"{self.path}: no module at the start")
        self.name = self.identifier(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                if self.position != len(self.tokens):
                    raise CheckError(f"{self.path}: more than one module, which the flush does not read")
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                if self.take() != "=":
                    raise CheckError(f"{self.path}: unparsed assign near token {self.position}")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(word)

    def take(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def peek(self):
        return self.tokens[self.position][0]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise CheckError(f"{self.path}: expected {token!r}, found {found!r} (token {self.position})")

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def declaration(self, kind):
        width = 1
        low = 0
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            width = abs(high - low) + 1
            low = min(high, low)
        while True:
            name = self.identifier(self.take())
            self.widths[name] = (width, low) if width > 1 else None
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits(self, name):
        shape = self.widths.get(name)
        if shape is None:
            return [name]
        width, low = shape
        return [f"{name}[{index}]" for index in range(low + width - 1, low - 1, -1)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            return [f"const:{token}"] * int(token.split("'")[0])
        name = self.identifier(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, cell):
        first = self.tokens[self.position - 1][1]
        name = self.identifier(self.take())
        self.expect("(")
        pins = {}
        spans = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            start = self.tokens[self.position][1]
            bits = [] if self.peek() == ")" else self.expression()
            end = self.tokens[self.position][1]
            self.expect(")")
            pins[pin] = bits
            spans[pin] = (start, end)
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances[name] = {"cell": cell, "pins": pins, "spans": spans,
                                "span": (first, self.tokens[self.position - 1][2])}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# chain trace

class Trace:
    def __init__(self, netlist, cells, roles, tile_ports, tile_chain):
        self.netlist = netlist
        self.cells = cells
        self.tile_ports = tile_ports
        self.roles = roles
        self.tile_chain = tile_chain
        self.loads = {}
        self.drivers = {}
        for name, instance in netlist.instances.items():
            for pin, bits in instance["pins"].items():
                direction = pin_direction(cells, instance["cell"], pin, tile_ports)
                for bit in bits:
                    net = netlist.resolve(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
        self.conflicts = set()
        self.scan_outputs = {netlist.resolve(bit): bit for bit in netlist.bits("scan_out")}

    def role(self, instance):
        cell = self.netlist.instances[instance]["cell"]
        if cell == TILE_MODULE:
            return ("tile", None)
        return self.roles.get(cell, ("unknown", None))

    def endpoints(self, net):
        """Scan inputs, tile scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, polarity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.scan_outputs:
                found.append(("port", self.scan_outputs[current], polarity))
            if len(self.drivers.get(current, [])) > 1:
                names = ", ".join(instance for instance, _ in self.drivers[current][:4])
                self.conflicts.add(f"{current} has {len(self.drivers[current])} drivers ({names})")
            for instance, pin in self.loads.get(current, []):
                kind, detail = self.role(instance)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance, polarity))
                elif kind == "lockup" and pin == detail[0]:
                    found.append(("lockup", instance, polarity))
                elif kind == "tile" and pin == "scan_in":
                    found.append(("tile", instance, polarity))
                elif kind == "buffer" and pin == detail[0]:
                    outputs = self.netlist.instances[instance]["pins"].get(detail[1], [])
                    for bit in outputs:
                        pending.append((self.netlist.resolve(bit), polarity ^ detail[2]))
        return found

    def follow(self, scan_in, scan_out):
        """Elements from one scan input port to its scan output port, with the chain's length and polarity."""
        net = self.netlist.resolve(scan_in)
        polarity = 0
        length = 0
        elements = []
        visited = set()
        while True:
            found = self.endpoints(net)
            where = f"after {elements[-1][1]}" if elements else f"at {scan_in}"
            if not found:
                return elements, length, polarity, f"broken {where}: the link reaches no scan input and no output port"
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                return elements, length, polarity, f"forked {where}: the link reaches {len(found)} ends ({names})"
            kind, name, link_polarity = found[0]
            polarity ^= link_polarity
            if kind == "port":
                if name != scan_out:
                    return elements, length, polarity, f"ends at {name} {where}, not at {scan_out}"
                return elements, length, polarity, None
            if name in visited:
                return elements, length, polarity, f"loops back to {name} {where}"
            visited.add(name)
            instance = self.netlist.instances[name]
            if kind == "tile":
                if self.tile_chain is None:
                    return elements, length, polarity, f"reaches tile {name}, whose chain is not known"
                tile_length, tile_polarity = self.tile_chain
                length += tile_length
                polarity ^= tile_polarity
                elements.append(("tile", name))
                outputs = instance["pins"].get("scan_out", [])
            else:
                if kind == "flop":
                    length += 1
                    _, output_polarity = self.role(name)
                else:
                    output_polarity = self.role(name)[1][1]
                elements.append((kind, name))
                reached = []
                for pin, pin_polarity in output_polarity.items():
                    bits = instance["pins"].get(pin, [])
                    if bits and self.endpoints(self.netlist.resolve(bits[0])):
                        reached.append((pin, pin_polarity))
                if len(reached) > 1:
                    return elements, length, polarity, f"forked at {name}: more than one output continues the chain"
                if not reached:
                    return elements, length, polarity, f"broken after {name}: its output reaches no scan input and no output port"
                pin, pin_polarity = reached[0]
                polarity ^= pin_polarity
                outputs = instance["pins"][pin]
            if len(outputs) != 1 or outputs[0].startswith("const:"):
                return elements, length, polarity, f"broken after {name}: its scan output is not connected"
            net = self.netlist.resolve(outputs[0])


def scan_ports(netlist):
    """Pairs of scan input and output port bits, one a chain."""
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CheckError(f"{netlist.path}: no scan_in or scan_out port")
    inputs = netlist.bits("scan_in")[::-1]
    outputs = netlist.bits("scan_out")[::-1]
    if len(inputs) != len(outputs):
        raise CheckError(f"{netlist.path}: {len(inputs)} scan inputs against {len(outputs)} scan outputs")
    return list(zip(inputs, outputs))


def trace_level(netlist, cells, tile_chain, tile_ports):
    used = {instance["cell"] for instance in netlist.instances.values()}
    roles = classify_cells(cells, used)
    trace = Trace(netlist, cells, roles, tile_ports, tile_chain)
    chains = []
    for scan_in, scan_out in scan_ports(netlist):
        elements, length, polarity, fault = trace.follow(scan_in, scan_out)
        chains.append({"in": scan_in, "out": scan_out, "elements": elements, "length": length,
                       "invert": polarity, "fault": fault})

    scan_flops = sorted(name for name, instance in netlist.instances.items()
                        if roles.get(instance["cell"], ("",))[0] == "flop")
    tiles = sorted(name for name, instance in netlist.instances.items() if instance["cell"] == TILE_MODULE)
    other_sequential = sorted(name for name, instance in netlist.instances.items()
                              if roles.get(instance["cell"], ("",))[0] == "sequential")
    on_chain = {}
    for index, chain in enumerate(chains):
        for kind, name in chain["elements"]:
            on_chain.setdefault(name, []).append(index)
    faults = [f"chain {index} {chain['fault']}" for index, chain in enumerate(chains) if chain["fault"]]
    faults += [f"a chain net {conflict}" for conflict in sorted(trace.conflicts)]
    orphans = [name for name in scan_flops + tiles if name not in on_chain]
    if orphans:
        faults.append(f"{len(orphans)} scan flops or tiles on no chain from scan_in to scan_out "
                      f"(first: {', '.join(orphans[:3])})")
    doubles = [name for name, indices in on_chain.items() if len(indices) > 1]
    if doubles:
        faults.append(f"{len(doubles)} elements on more than one chain")
    return {"chains": chains, "scan_flops": scan_flops, "tiles": tiles, "other_sequential": other_sequential,
            "trace": trace,
            "faults": faults, "used": used}


# shift-mode cone

def write_shift_cone(netlist, trace, path):
    """Copy of the netlist without the cells that no scan input, enable, clock or scan output depends on."""
    kept = set()
    pending = [netlist.resolve(bit) for bit in netlist.bits("scan_out")]
    for name, instance in netlist.instances.items():
        kind = trace.role(name)[0]
        if kind == "flop":
            kept.add(name)
            for pin in ("SI", "SE", "CLK"):
                pending += [netlist.resolve(bit) for bit in instance["pins"].get(pin, [])]
        elif kind == "tile":
            kept.add(name)
            for pin in ("scan_in", "scan_enable", "test_mode", "clk"):
                pending += [netlist.resolve(bit) for bit in instance["pins"].get(pin, [])]

    # Scan flops stop the walk, so their D logic is left out. A flop that does not shift then captures an
    # unknown, which makes the flush stricter, not weaker.
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, _ in trace.drivers.get(net, []):
            if name in kept:
                continue
            kept.add(name)
            instance = netlist.instances[name]
            for pin, bits in instance["pins"].items():
                if pin_direction(trace.cells, instance["cell"], pin, trace.tile_ports) == "input":
                    pending += [netlist.resolve(bit) for bit in bits]

    dropped = sorted(instance["span"] for name, instance in netlist.instances.items() if name not in kept)
    pieces = []
    position = 0
    for start, end in dropped:
        pieces.append(netlist.text[position:start])
        position = end
    pieces.append(netlist.text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return len(kept), len(dropped)


# mutations of the tile netlist for the bad case

def mutate(netlist, chain, kind, path):
    """Copy of the netlist with the chain cut at one flop's SI, or with one flop taken off the chain."""
    flops = [name for element, name in chain["elements"] if element == "flop"]
    if len(flops) < 12:
        raise CheckError("the chain is too short to mutate")
    middle = flops[len(flops) // 2]
    following = flops[len(flops) // 2 + 1]
    text = netlist.text
    middle_span = netlist.instances[middle]["spans"]["SI"]
    if kind == "cut":
        edits = [(middle_span[0], middle_span[1], "")]
        description = f"SI of {middle} left open"
    else:
        # The next flop takes the link that fed this one, whose SI is left open.
        following_span = netlist.instances[following]["spans"]["SI"]
        edits = [(following_span[0], following_span[1], text[middle_span[0]:middle_span[1]]),
                 (middle_span[0], middle_span[1], "")]
        description = f"{middle} taken off the chain, {following} linked past it"
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return description


# simulation

def run(command, log, timeout, environment=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise CheckError(f"{os.path.basename(command[0])} failed with {result.returncode}: {' | '.join(tail)}")
    return time.monotonic() - start


def write_netlist(database, netlist, out, times):
    if not database:
        raise CheckError("neither a database nor a netlist is given")
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    environment = dict(os.environ, SCAN_FLUSH_DB=database, SCAN_FLUSH_NETLIST=netlist)
    times["netlist"] = run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/scan_flush.tcl"],
                           os.path.join(out, "netlist.log"), TIMEOUT_SECONDS["netlist"], environment)


def write_models(cells, used, path):
    models = []
    for name in sorted(used):
        if name == TILE_MODULE or name.startswith("ICG"):
            continue
        if name not in cells:
            raise CheckError(f"no Liberty cell for {name}")
        models.append(cell_model(name, cells[name]))
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py from the kit's TT Liberty; do not edit\n")
        handle.writelines(models)


def simulate(level, netlist_path, models, chains, tile_chain, out, times):
    dut = "mlse_tile" if level == "tile" else "mlse_top"
    image = os.path.join(out, "flush.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb",
               f"-DSCAN_FLUSH_CHAINS={len(chains)}", f"-DSCAN_FLUSH_DUT={dut}",
               "tb/scan_flush_tb.sv", "tb/models/icg_asap7.v", models, netlist_path]
    if level == "top":
        command[1:1] = [f"-DSCAN_TILE_LENGTH={tile_chain[0]}", f"-DSCAN_TILE_INVERT={tile_chain[1]}"]
        command += ["rtl/common/mlse_pkg.sv", "tb/models/mlse_tile_scan.sv"]
    times["compile"] = run(command, os.path.join(out, "compile.log"), TIMEOUT_SECONDS["compile"])

    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['expected']}", f"+invert{index}={chain['invert']}"]
    log = os.path.join(out, "flush.log")
    times["simulation"] = run(["vvp", "-n", image] + plusargs, log, TIMEOUT_SECONDS["simulation"])

    results = {}
    ended = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["SCAN_FLUSH"] and len(fields) >= 2 and fields[1] == "END":
                ended = True
            elif fields[:2] == ["SCAN_FLUSH", "chain"]:
                if len(fields) != 17 or [fields[index] for index in (3, 6, 9, 11, 13, 15)] != \
                        ["traced", "measured", "first_known", "unknown", "mismatched", "cycles"]:
                    raise CheckError(f"unparsed bench line: {line.strip()}")
                results[int(fields[2])] = {
                    "traced": int(fields[4]), "traced_invert": int(fields[5]),
                    "measured": int(fields[7]), "measured_invert": int(fields[8]),
                    "first_known": int(fields[10]), "unknown": int(fields[12]),
                    "mismatched": int(fields[14]), "cycles": int(fields[16])}
            elif fields[:2] == ["SCAN_FLUSH", "ERROR"]:
                raise CheckError(f"bench: {line.strip()}")
    if not ended or len(results) != len(chains):
        raise CheckError(f"the bench reported {len(results)} of {len(chains)} chains (log {log})")
    return results


def check_level(level, arguments, cells, tile_chain, out, simulated=True):
    times = {}
    os.makedirs(out, exist_ok=True)
    netlist_path = os.path.join(out, f"{'mlse_tile' if level == 'tile' else 'mlse_top'}.v")
    source = getattr(arguments, f"{level}_netlist")
    database = getattr(arguments, f"{level}_db")
    if source:
        if not os.path.isfile(source):
            raise CheckError(f"no netlist {source}")
        netlist_path = source
        origin = source
    else:
        write_netlist(database, netlist_path, out, times)
        origin = database

    start = time.monotonic()
    netlist = Netlist(netlist_path)
    tile_ports = {}
    if level == "top":
        tile_ports = {"scan_in": "input", "scan_out": "output", "clk": "input", "scan_enable": "input",
                      "test_mode": "input"}
    traced = trace_level(netlist, cells, tile_chain, tile_ports)

    mutation = None
    if level == "tile" and arguments.mutate:
        chain = traced["chains"][0]
        if chain["fault"]:
            raise CheckError(f"the netlist to mutate is already faulty: {chain['fault']}")
        bad_path = os.path.join(out, "mlse_tile_bad.v")
        mutation = mutate(netlist, chain, arguments.mutate, bad_path)
        netlist_path = bad_path
        netlist = Netlist(netlist_path)
        traced = trace_level(netlist, cells, tile_chain, tile_ports)
    times["trace"] = time.monotonic() - start

    # A chain whose trace fails is still simulated, judged at the length it should have: a tile's chain, or
    # the scan flops that no other chain of the level holds.
    complete = sum(chain["length"] for chain in traced["chains"] if not chain["fault"])
    spare = len(traced["scan_flops"]) + len(traced["tiles"]) * (tile_chain[0] if tile_chain else 0) - complete
    for chain in traced["chains"]:
        chain["expected"] = chain["length"]
        if chain["fault"]:
            through_tile = any(kind == "tile" for kind, _ in chain["elements"])
            chain["expected"] = tile_chain[0] if through_tile and tile_chain else max(spare, 1)

    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for index, chain in enumerate(traced["chains"]):
            handle.write(f"chain {index} {chain['in']} -> {chain['out']}: {chain['length']} flops, "
                         f"{'inverting' if chain['invert'] else 'not inverting'}, {chain['fault'] or 'complete'}\n")
            for kind, name in chain["elements"]:
                handle.write(f"  {kind} {name}\n")

    level_name = "mlse_tile" if level == "tile" else "mlse_top"
    if not simulated:
        chain = traced["chains"][0]
        print(f"{level_name}: {origin}, traced only: {chain['length']} flops, "
              f"{'inverting' if chain['invert'] else 'not inverting'}, {chain['fault'] or 'complete'}")
        return [], traced["chains"], 0

    start = time.monotonic()
    models = os.path.join(out, "cells.v")
    write_models(cells, traced["used"], models)
    times["models"] = time.monotonic() - start
    cone_path = os.path.join(out, f"{level_name}_shift.v")
    kept, dropped = write_shift_cone(netlist, traced["trace"], cone_path)
    times["cone"] = time.monotonic() - start
    results = simulate(level, cone_path, models, traced["chains"], tile_chain, out, times)

    faults = list(traced["faults"])
    lines = []
    for index, chain in enumerate(traced["chains"]):
        result = results[index]
        problems = []
        if result["unknown"]:
            problems.append(f"{result['unknown']} unknown bits at scan_out after {chain['expected']} shifts")
        if result["mismatched"]:
            problems.append(f"{result['mismatched']} wrong bits at {chain['expected']} shifts")
        if result["measured"] < 0:
            problems.append("no shift brings the pattern out")
        elif result["measured"] != chain["expected"]:
            problems.append(f"the pattern comes out after {result['measured']} shifts, not {chain['expected']}")
        elif result["measured_invert"] != chain["invert"]:
            problems.append("polarity differs from the trace")
        if problems:
            faults.append(f"chain {index} ({chain['in']}): " + ", ".join(problems))
        tiles = sum(1 for kind, _ in chain["elements"] if kind == "tile")
        lockups = sum(1 for kind, _ in chain["elements"] if kind == "lockup")
        lines.append(f"  chain {index:2d} {chain['in']:>12} -> {chain['out']:<13} traced {chain['length']:5d} "
                     f"{'inverting' if chain['invert'] else 'direct   '} measured {result['measured']:5d} "
                     f"first known {result['first_known']:5d} unknown {result['unknown']} "
                     f"wrong {result['mismatched']} lockups {lockups}{' through a tile' if tiles else ''}")

    # Every scan flop must be shifted through, whatever the trace found.
    held = sum(result["measured"] for result in results.values() if result["measured"] > 0)
    expected = len(traced["scan_flops"]) + len(traced["tiles"]) * (tile_chain[0] if tile_chain else 0)
    if held != expected:
        faults.append(f"the simulated chains hold {held} shifts, the netlist {expected} scan flops"
                      f"{' with its tiles' if traced['tiles'] else ''}")

    print(f"{level_name}: {origin}{', ' + mutation if mutation else ''}")
    netlist_log = os.path.join(out, "netlist.log")
    if not source and os.path.isfile(netlist_log):
        with open(netlist_log) as handle:
            for line in handle:
                if line.startswith("scan flush netlist: instances named like a net") and not line.rstrip().endswith(": 0"):
                    print(f"  note: {line.split(': ', 1)[1].strip()}")
    print(f"  {len(netlist.instances)} instances, {kept} simulated in the shift cone, {len(traced['scan_flops'])} scan flops, "
          f"{len(traced['tiles'])} tiles, other sequential cells: {len(traced['other_sequential'])} "
          f"{' '.join(traced['other_sequential'][:4])}")
    for line in lines:
        print(line)
    print("  " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in times.items()))
    for fault in faults:
        print(f"  FAIL {fault}")
    return faults, traced["chains"], results[0]["cycles"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", default="tile,top")
    parser.add_argument("--tile-db")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-db")
    parser.add_argument("--top-netlist")
    parser.add_argument("--mutate", choices=("cut", "drop"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    levels = arguments.levels.split(",")

    start = time.monotonic()
    faults = []
    summary = []
    tile_chain = None
    try:
        if not set(levels) <= {"tile", "top"} or not levels:
            raise CheckError(f"unknown levels {arguments.levels}")
        if arguments.mutate and levels != ["tile"]:
            raise CheckError("a mutation applies to the tile alone")
        cells = read_liberty(liberty_files())

        # The top's tiles are black boxes, so the tile's chain is traced first in any case.
        level_start = time.monotonic()
        tile_faults, tile_chains, cycles = check_level("tile", arguments, cells, None,
                                                       os.path.join(arguments.out, "tile"), "tile" in levels)
        faults += [f"mlse_tile {fault}" for fault in tile_faults]
        chain = tile_chains[0]
        if "tile" in levels:
            summary.append(f"mlse_tile 1 chain of {chain['length']} in {time.monotonic() - level_start:.0f} s")
        if chain["fault"] and "top" in levels:
            raise CheckError(f"the tile's chain {chain['fault']}, so the top has no tile chain to stand in")
        tile_chain = (chain["length"], chain["invert"])
    except CheckError as error:
        print(f"mlse_tile: FAIL could not run: {error}")
        faults.append(f"mlse_tile could not run: {error}")

    if "top" in levels and tile_chain:
        try:
            level_start = time.monotonic()
            top_faults, top_chains, cycles = check_level("top", arguments, cells, tile_chain,
                                                         os.path.join(arguments.out, "top"))
            faults += [f"mlse_top {fault}" for fault in top_faults]
            lengths = sorted({item["length"] for item in top_chains})
            summary.append(f"mlse_top {len(top_chains)} chains of {'/'.join(str(length) for length in lengths)} "
                           f"in {time.monotonic() - level_start:.0f} s")
        except CheckError as error:
            print(f"mlse_top: FAIL could not run: {error}")
            faults.append(f"mlse_top could not run: {error}")

    verdict = "FAIL" if faults else "PASS"
    print(f"scan-flush: {verdict} {', '.join(summary) or 'no level checked'}, {time.monotonic() - start:.0f} s"
          + (f", {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
