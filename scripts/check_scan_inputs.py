#!/usr/bin/env python3
# Scan input isolation

import argparse
import gzip
import os
import re
import sys
import time

PASS_THROUGH_MASTERS = ("BUF", "HB", "INV", "CKINV")
MACRO_MASTERS = ("fakeram",)
SCAN_FLOP_PREFIX = "SDFH"

LIBERTY_TOKEN = re.compile(
    r'(?<![\w.])([A-Za-z_]\w*)[ \t]*'
    r'(?:\(([^)]*)\)\s*\{|:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;)'
    r'|([{}])')
LIBERTY_COMMENT = re.compile(r'/\*.*?\*/', re.S)

VERILOG_TOKEN = re.compile(
    r'(?P<space>\s+)'
    r'|(?P<comment>//[^\n]*|/\*.*?\*/)'
    r'|(?P<escaped>\\\S+)'
    r'|(?P<constant>\d*\'[bB][01xXzZ_]+|\d*\'[hHdDoO][0-9a-fA-FxXzZ_]+)'
    r'|(?P<number>\d+)'
    r'|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)'
    r'|(?P<symbol>[()\[\]{},;.:#=])', re.S)


class CheckError(Exception):
    pass


def progress(message):
    print(f"check_scan_inputs: {message}", flush=True)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# Boolean functions of Liberty

def parse_function(text, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise CheckError(f"{where}: function \"{text}\" ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = disjunction()
            if take_if(")") is None:
                raise CheckError(f"{where}: function \"{text}\" has an open parenthesis")
        elif token in ("0", "1"):
            take()
            node = ("constant", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("variable", token)
        else:
            raise CheckError(f"{where}: function \"{text}\" has an unexpected \"{token}\"")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def take_if(token):
        if peek() == token:
            return take()
        return None

    def exclusive():
        node = primary()
        while take_if("^"):
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            if take_if("*") or take_if("&"):
                node = ("and", node, exclusive())
            elif peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while take_if("+") or take_if("|"):
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"{where}: function \"{text}\" has an unexpected \"{peek()}\"")
    return tree


def variables(tree):
    if tree[0] == "variable":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "variable":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(os.path.join(path, name) for name in os.listdir(path)
                           if name.endswith(".lib") or name.endswith(".lib.gz"))
            if not found:
                raise CheckError(f"{path} holds no Liberty file")
            files.extend(found)
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise CheckError(f"Liberty {path} does not exist")
    return files


def read_liberty(path, cells):
    try:
        with open_text(path) as stream:
            text = LIBERTY_COMMENT.sub("", stream.read())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    # Drop the lines of table values, which hold no group or attribute
    text = "\n".join(line for line in text.split("\n") if re.search(r"[{}:()]", line))

    # Walk the groups by brace depth
    stack = []
    types = {}
    added = 0
    for match in LIBERTY_TOKEN.finditer(text):
        word, name, value, brace = match.groups()
        if name is not None:
            kind = word
            name = name.replace('"', "").strip()
            group = {"kind": kind, "name": name, "attributes": {}}
            parent = stack[-1] if stack else None
            stack.append(group)
            if kind == "cell":
                group["pins"] = {}
                group["storage"] = []
            elif parent is not None and parent["kind"] == "cell" and kind in ("pin", "bus"):
                parent["pins"][name] = group
            elif parent is not None and parent["kind"] == "cell" and kind in ("ff", "latch", "statetable"):
                parent["storage"].append(group)
            continue
        if value is not None:
            if stack:
                stack[-1]["attributes"][word] = value.strip().strip('"').strip()
            continue
        if brace == "{":
            stack.append({"kind": "", "name": "", "attributes": {}})
            continue
        if not stack:
            raise CheckError(f"{path}: a closing brace without its group")
        group = stack.pop()
        if group["kind"] == "type" and len(stack) == 1:
            types[group["name"]] = group["attributes"]
        elif group["kind"] == "cell":
            record_cell(path, group, types, cells)
            added += 1
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end of the file")
    return added


def record_cell(path, group, types, cells):
    pins = {}
    for name, pin in group["pins"].items():
        direction = pin["attributes"].get("direction")
        if direction is None:
            raise CheckError(f"{path}: pin {name} of {group['name']} has no direction")
        entry = {"direction": direction, "function": pin["attributes"].get("function"), "bits": None}

        # Take a bus's bit range from its type
        if pin["kind"] == "bus":
            bus_type = types.get(pin["attributes"].get("bus_type"))
            if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise CheckError(f"{path}: bus {name} of {group['name']} has no known bus type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = -1 if first > last else 1
            entry["bits"] = list(range(first, last + step, step))
        pins[name] = entry
    cell = {"name": group["name"], "pins": pins, "storage": group["storage"], "file": path}

    # Keep a cell read twice only if both agree on its pins
    known = cells.get(group["name"])
    if known is not None:
        if {name: pin["direction"] for name, pin in known["pins"].items()} != \
                {name: pin["direction"] for name, pin in pins.items()}:
            raise CheckError(f"{group['name']} has different pins in {known['file']} and {path}")
        return
    cells[group["name"]] = cell


def check_scan_flop(cell):
    name = cell["name"]
    flops = [group for group in cell["storage"] if group["kind"] == "ff"]
    if len(cell["storage"]) != 1 or len(flops) != 1:
        raise CheckError(f"{name}: not a single flip-flop in Liberty")
    flop = flops[0]
    for pin in ("D", "SE", "SI"):
        if cell["pins"].get(pin, {}).get("direction") != "input":
            raise CheckError(f"{name}: no input pin {pin}")

    # Compare next_state with the scan mux over every input value
    # ASAP7 stores the state inverted (IQN), so the mux's complement is
    # accepted too. Either way SI has no effect while SE is 0.
    text = flop["attributes"].get("next_state")
    if text is None:
        raise CheckError(f"{name}: flip-flop without next_state")
    tree = parse_function(text, name)
    if not variables(tree) <= {"D", "SE", "SI"}:
        raise CheckError(f"{name}: next_state \"{text}\" depends on more than D, SE and SI")
    same = inverted = True
    for code in range(8):
        values = {"D": bool(code & 1), "SE": bool(code & 2), "SI": bool(code & 4)}
        mux = values["SI"] if values["SE"] else values["D"]
        result = evaluate(tree, values)
        same = same and result == mux
        inverted = inverted and result != mux
    if not (same or inverted):
        raise CheckError(f"{name}: next_state \"{text}\" is not SE ? SI : D")

    # Require outputs that show only the stored state
    states = set(part.strip() for part in flop["name"].split(","))
    for pin_name, pin in cell["pins"].items():
        if pin["direction"] != "output":
            continue
        if pin["function"] is None or not variables(parse_function(pin["function"], name)) <= states:
            raise CheckError(f"{name}: output {pin_name} is not a function of the stored state alone")
    for attribute in ("clocked_on", "clear", "preset"):
        if attribute in flop["attributes"] and "SI" in variables(parse_function(flop["attributes"][attribute], name)):
            raise CheckError(f"{name}: {attribute} depends on SI")
    return text, "inverted" if inverted else "direct"


def pass_through_polarity(cell):
    inputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
    outputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["pins"][outputs[0]]["bits"] or cell["pins"][inputs[0]]["bits"]:
        raise CheckError(f"{cell['name']}: named as a buffer or inverter but has pins {sorted(cell['pins'])}")
    function = cell["pins"][outputs[0]]["function"]
    if function is None:
        raise CheckError(f"{cell['name']}: output {outputs[0]} has no function")
    tree = parse_function(function, cell["name"])
    if variables(tree) != {inputs[0]}:
        raise CheckError(f"{cell['name']}: output function \"{function}\" is not of {inputs[0]} alone")
    low, high = evaluate(tree, {inputs[0]: False}), evaluate(tree, {inputs[0]: True})
    if low == high:
        raise CheckError(f"{cell['name']}: output function \"{function}\" is constant")
    return inputs[0], outputs[0], bool(low)


def tie_value(cell):
    inputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
    outputs = [entry for entry in cell["pins"].values() if entry["direction"] == "output"]
    if inputs or len(outputs) != 1 or outputs[0]["function"] not in ("0", "1"):
        return None
    return outputs[0]["function"] == "1"


# Verilog netlist

def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: cannot read \"{text[position:position + 20]}\"")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.other_modules = set()
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.tokens = tokenize(text, path)
        self.position = 0
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", 0)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: the file ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: expected \"{expected}\", found \"{token[1]}\"")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if token[0] != "number":
            raise CheckError(f"{self.path}:{token[2]}: expected a number, found \"{token[1]}\"")
        return int(token[1])

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            raise CheckError(f"{self.path}:{token[2]}: expected a name, found \"{token[1]}\"")
        return token[1]

    def parse(self):
        found = False
        while self.peek()[0] != "end":
            self.take("module")
            name = self.identifier()
            if name == self.module:
                found = True
                self.parse_module()
            else:
                self.other_modules.add(name)
                while self.take()[1] != "endmodule":
                    pass
        if not found:
            raise CheckError(f"{self.path}: no module {self.module}")

    def parse_module(self):
        # Skip the port list, which the declarations repeat
        self.take("(")
        while self.take()[1] != ")":
            pass
        self.take(";")

        # Read the statements up to endmodule
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return
            if token[1] in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif token[1] == "assign":
                self.parse_assign()
            elif token[0] in ("name", "escaped"):
                self.parse_instance()
            else:
                raise CheckError(f"{self.path}:{token[2]}: unexpected \"{token[1]}\"")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def parse_declaration(self):
        kind = self.take()[1]
        bits = self.parse_range()
        while True:
            name = self.identifier()
            self.widths[name] = bits
            if kind != "wire":
                if kind == "inout":
                    raise CheckError(f"{self.path}: inout port {name} is not handled")
                for bit in self.expand(name, bits):
                    self.ports[bit] = kind
            if self.take()[1] == ";":
                return

    @staticmethod
    def expand(name, bits):
        if bits is None:
            return [name]
        return [f"{name}[{bit}]" for bit in bits]

    def parse_expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.parse_expression())
                if self.take()[1] == "}":
                    return nets
        if token[0] == "constant":
            self.take()
            value = token[1].split("'")[1]
            if value[0] not in "bB" or len(value) != 2:
                raise CheckError(f"{self.path}:{token[2]}: constant {token[1]} is not a single binary bit")
            return [f"1'b{value[1]}"]
        name = self.identifier()
        if name not in self.widths:
            raise CheckError(f"{self.path}:{token[2]}: {name} is not declared")
        declared = self.widths[name]
        if self.peek()[1] != "[":
            return self.expand(name, declared)

        # Take a bit or a part of a declared vector
        self.take("[")
        first = last = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        step = -1 if first > last else 1
        bits = list(range(first, last + step, step))
        if declared is None or not set(bits) <= set(declared):
            part = f"{first}" if first == last else f"{first}:{last}"
            raise CheckError(f"{self.path}:{token[2]}: {display(name)}[{part}] is outside its declaration")
        return self.expand(name, bits)

    def parse_assign(self):
        line = self.take("assign")[2]
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def parse_instance(self):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}:{self.peek()[2]}: parameters on {master} are not handled")
        name = self.identifier()
        line = self.take("(")[2]
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise CheckError(f"{self.path}:{line}: {name} connects by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
            if pin in connections:
                raise CheckError(f"{self.path}:{line}: {name} connects pin {pin} twice")
            connections[pin] = nets
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append({"name": name, "master": master, "connections": connections, "line": line})


def display(net):
    return net[1:] if net.startswith("\\") else net


def port_order(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def simple_pattern(pattern):
    # Treat brackets as literal, as get_ports does
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.kinds = {}
        self.unknown = {}
        self.proven_pins = None

        # Sort each instance's pins by direction
        missing = {}
        for index, instance in enumerate(netlist.instances):
            master = instance["master"]
            if master in netlist.other_modules:
                raise CheckError(f"{instance['name']} is an instance of module {master}; the netlist must be flat")
            cell = cells.get(master)
            if cell is None:
                if not master.startswith(MACRO_MASTERS):
                    missing.setdefault(master, instance["name"])
                    continue
                self.kinds[index] = ("macro",)
                for pin, nets in instance["connections"].items():
                    for bit, net in enumerate(nets):
                        self.unknown.setdefault(net, []).append((index, self.bit_name(pin, nets, bit)))
                continue
            self.kinds[index] = self.classify(master, cell)
            for pin, nets in instance["connections"].items():
                entry = cell["pins"].get(pin)
                if entry is None:
                    raise CheckError(f"{instance['name']} ({master}) connects pin {pin}, which Liberty lacks")
                bits = entry["bits"] or [None]
                if nets and len(nets) != len(bits):
                    raise CheckError(f"{instance['name']} ({master}) connects {len(nets)} bits to pin {pin} of {len(bits)}")
                for bit, net in zip(bits, nets):
                    terminal = (index, pin if bit is None else f"{pin}[{bit}]")
                    if entry["direction"] == "input":
                        self.loads.setdefault(net, []).append(terminal)
                    elif entry["direction"] == "output":
                        self.drivers.setdefault(net, []).append(terminal)
                    elif entry["direction"] != "internal":
                        self.unknown.setdefault(net, []).append(terminal)
        if missing:
            names = ", ".join(f"{master} ({name})" for master, name in sorted(missing.items()))
            raise CheckError(f"cells not in Liberty: {names}")

        # Treat each assign as a buffer
        for left, right in netlist.assigns:
            index = len(netlist.instances)
            netlist.instances.append({"name": f"assign {display(left)}", "master": "assign",
                                      "connections": {"A": [right], "Y": [left]}, "line": 0})
            self.kinds[index] = ("pass", "A", "Y", False)
            self.loads.setdefault(right, []).append((index, "A"))
            self.drivers.setdefault(left, []).append((index, "Y"))

    @staticmethod
    def bit_name(pin, nets, bit):
        return pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"

    def classify(self, master, cell):
        if master.startswith(PASS_THROUGH_MASTERS):
            source, sink, inverting = pass_through_polarity(cell)
            return ("pass", source, sink, inverting)
        if master.startswith(SCAN_FLOP_PREFIX):
            return ("scan",)
        if master.startswith(MACRO_MASTERS):
            return ("macro",)
        value = tie_value(cell)
        if value is not None:
            return ("tie", value)
        return ("logic",)

    def label(self, index):
        instance = self.netlist.instances[index]
        return f"{display(instance['name'])} ({instance['master']})"

    def describe(self, terminal):
        index, pin = terminal
        return f"pin {pin} of {self.label(index)}"

    def net_drivers(self, net):
        drivers = list(self.drivers.get(net, []))
        if self.netlist.ports.get(net) == "input":
            drivers.append("port")
        return drivers

    def forward(self, port, source="port"):
        failures = []
        flops = []
        proven = []
        passes = 0
        inversions = 0
        seen = set()
        pending = [(port, source, ())]
        while pending:
            net, source, path = pending.pop()
            through = f" through {', '.join(path)}" if path else ""
            if net in seen:
                failures.append(f"{display(port)} reaches net {display(net)} twice, a loop of buffers")
                continue
            seen.add(net)

            # Require the one driver the trace came through
            others = [driver for driver in self.net_drivers(net) if driver != source]
            if others:
                named = ", ".join(driver if isinstance(driver, str) else self.describe(driver) for driver in others)
                failures.append(f"{display(port)} net {display(net)} has another driver: {named}")
            for index, pin in self.unknown.get(net, []):
                failures.append(f"{display(port)} reaches macro pin {pin} of {self.label(index)}{through}")
            if self.netlist.ports.get(net) == "output":
                failures.append(f"{display(port)} reaches output port {display(net)}{through}")

            # Follow buffers and inverters, stop at SI pins
            for terminal in self.loads.get(net, []):
                index, pin = terminal
                kind = self.kinds[index]
                if self.proven_pins and self.proven_pins.match(f"{display(self.netlist.instances[index]['name'])}/{pin}"):
                    proven.append(terminal)
                elif kind[0] == "pass" and pin == kind[1]:
                    passes += 1
                    inversions += kind[3]
                    step = path + (display(self.netlist.instances[index]["name"]),)
                    for output in self.netlist.instances[index]["connections"].get(kind[2], []):
                        pending.append((output, (index, kind[2]), step))
                elif kind[0] == "scan" and pin == "SI":
                    flops.append(index)
                elif kind[0] == "scan":
                    failures.append(f"{display(port)} reaches {pin} of scan flop {self.label(index)}{through}")
                elif kind[0] == "macro":
                    failures.append(f"{display(port)} reaches macro pin {pin} of {self.label(index)}{through}")
                else:
                    failures.append(f"{display(port)} reaches logic input {pin} of {self.label(index)}{through}")
        return flops, proven, f"after {count(passes, 'cell')}, {inversions} inverting", failures

    def enable_source(self, flop, enable_port):
        instance = self.netlist.instances[flop]
        nets = instance["connections"].get("SE", [])
        name = f"SE of {display(instance['name'])}"
        if len(nets) != 1:
            return None, [f"{name} is not connected"]
        net = nets[0]
        inverted = False
        steps = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return None, [f"{name} is driven by a loop of buffers"]
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                if (net == "1'b1") != inverted:
                    return None, [f"{name} is tied to 1"]
                return f"tied to 0 after {count(steps, 'cell')}", []
            if self.unknown.get(net):
                return None, [f"{name} shares net {display(net)} with {self.describe(self.unknown[net][0])}, a pin of unknown direction"]
            drivers = self.net_drivers(net)
            if len(drivers) != 1:
                return None, [f"{name} net {display(net)} has {len(drivers)} drivers"]
            driver = drivers[0]

            # Accept the scan_en port or a tie low, at even parity
            if driver == "port":
                if net != enable_port:
                    return None, [f"{name} is driven by input port {display(net)}, not {enable_port}"]
                if inverted:
                    return None, [f"{name} is {enable_port} inverted, so it is 1 when {enable_port} is 0"]
                return f"from {enable_port} after {count(steps, 'cell')}, {inversions} inverting", []
            index, pin = driver
            kind = self.kinds[index]
            if kind[0] == "tie":
                if kind[1] != inverted:
                    return None, [f"{name} is tied to 1 by {self.describe(driver)}"]
                return f"tied to 0 by {self.label(index)}", []
            if kind[0] != "pass":
                return None, [f"{name} is driven by {self.describe(driver)}, not by {enable_port} through buffers and inverters"]

            # Step back through a buffer or inverter
            inputs = self.netlist.instances[index]["connections"].get(kind[1], [])
            if len(inputs) != 1:
                return None, [f"{name} is driven by {self.describe(driver)}, whose input is not connected"]
            net = inputs[0]
            inverted ^= kind[3]
            inversions += kind[3]
            steps += 1


def main():
    parser = argparse.ArgumentParser(description="Show that scan inputs reach only scan flops' SI pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", action="append", required=True,
                        help="a Liberty file or a folder of them; may be repeated")
    parser.add_argument("--scan-in", default="scan_in[*]", help="port bits to trace, * matches any text")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--from-cells", default=None,
                        help="instances, * matches any text, whose outputs are traced like scan inputs")
    parser.add_argument("--proven-pins", default=None,
                        help="instance pins (INSTANCE/PIN, * matches any text) where a trace may end, "
                             "because a check of the instance's own netlist proves them")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # Read the libraries
        cells = {}
        for path in liberty_files(arguments.liberty):
            added = read_liberty(path, cells)
            progress(f"{path}: {count(added, 'cell')}")

        # Prove the scan mux of every scan flop
        scan_flops = sorted(name for name in cells if name.startswith(SCAN_FLOP_PREFIX))
        if not scan_flops:
            raise CheckError(f"no {SCAN_FLOP_PREFIX} cells in Liberty")
        functions = {}
        for name in scan_flops:
            text, polarity = check_scan_flop(cells[name])
            functions.setdefault((text, polarity), []).append(name)
        for (text, polarity), names in sorted(functions.items()):
            stored = "SE ? SI : D" if polarity == "direct" else "!(SE ? SI : D), the state kept inverted"
            progress(f"{count(len(names), SCAN_FLOP_PREFIX + ' cell')}: next_state \"{text}\" is {stored}")

        # Read the netlist
        netlist = Netlist(arguments.netlist, arguments.module)
        design = Design(netlist, cells)
        if arguments.proven_pins:
            design.proven_pins = simple_pattern(arguments.proven_pins)
        progress(f"{arguments.netlist}: {count(len(netlist.instances), 'instance')}, {count(len(netlist.ports), 'port bit')}")

        pattern = simple_pattern(arguments.scan_in)
        scan_inputs = sorted((port for port in netlist.ports if pattern.match(port)), key=port_order)
        if not scan_inputs:
            raise CheckError(f"no port of {arguments.module} matches {arguments.scan_in}")
        for port in scan_inputs:
            if netlist.ports[port] != "input":
                raise CheckError(f"{port} is an {netlist.ports[port]} port")
        if netlist.ports.get(arguments.scan_enable) != "input":
            raise CheckError(f"{arguments.module} has no input port {arguments.scan_enable}")
        # Output nets of the named cells, each traced from its one driver
        starts = [(port, "port") for port in scan_inputs]
        if arguments.from_cells:
            cell_pattern = simple_pattern(arguments.from_cells)
            named = [index for index, instance in enumerate(netlist.instances)
                     if cell_pattern.match(display(instance["name"]))]
            if not named:
                raise CheckError(f"no instance of {arguments.module} matches {arguments.from_cells}")
            for index in named:
                instance = netlist.instances[index]
                outputs = [(pin, nets) for pin, nets in instance["connections"].items()
                           if cells[instance["master"]]["pins"].get(pin, {}).get("direction") == "output"]
                if len(outputs) != 1 or len(outputs[0][1]) != 1:
                    raise CheckError(f"{display(instance['name'])} ({instance['master']}) has not one output bit")
                pin, nets = outputs[0]
                starts.append((nets[0], (index, pin)))
            progress(f"{count(len(named), 'instance')} match {arguments.from_cells}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # Trace each scan input bit, then each named cell's output
    progress(f"tracing {count(len(scan_inputs), 'bit')} of {arguments.scan_in}, SE back to {arguments.scan_enable}")
    failures = []
    for port, origin in starts:
        flops, proven, route, found = design.forward(port, origin)
        sources = set()
        for flop in flops:
            source, problems = design.enable_source(flop, arguments.scan_enable)
            found.extend(problems)
            if source is not None:
                sources.add(source)
        names = ", ".join(display(netlist.instances[flop]["name"]) for flop in flops[:2])
        if len(flops) > 2:
            names += ", ..."
        pins = count(len(flops), "SI pin")
        enables = "; ".join(f"SE {source}" for source in sorted(sources)) or "SE not traced to a known source"
        if names:
            pins += f" ({names})"
        if proven:
            pins += f", {count(len(proven), 'proven pin')} ({', '.join(design.describe(terminal) for terminal in proven[:2])})"
        start = display(port) if origin == "port" else f"{display(netlist.instances[origin[0]]['name'])}/{origin[1]}"
        print(f"{start}: {pins} {route}; {enables}")
        failures.extend(found)

    # Give the verdict
    for failure in failures:
        print(f"FAIL: {failure}")
    progress(f"done in {time.time() - started:.1f} s")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
