#!/usr/bin/env python3
# ============================================================================
# eco_nets.py : routed nets that carry named RTL signals
# ============================================================================

"""Finds, in a flat gate netlist, the nets whose function equals a named
signal of the RTL, or its complement. Both sides are simulated with the
same random values on every register and input port, so a combinational
signal is matched by its function of the registers around it, whatever
synthesis and repair made of the gates.

    eco_nets.py NETLIST REFERENCE.json SIGNALS UNITS CHANGES LIBERTY...

REFERENCE.json is the RTL, flattened and mapped to simple gates (Yosys
write_json), with the large units left as black boxes. SIGNALS lists
"CHANGE NAME" lines, NAME as in that JSON with [bit] for one bit of a bus,
and "one-hot REGISTER" lines. UNITS are the instances that synthesis kept
as modules (comma-separated), CHANGES those whose signals are searched.
Prints a Tcl dict entry a signal, under eco_signals: the matching nets
with their polarity (true or inverted), the roots among them, which no
buffer or inverter of another match drives, and, where no single net
matches, two nets whose OR or AND gives the signal.
"""

import collections
import gzip
import json
import random
import re
import sys

WORDS = 4096
MASK = (1 << WORDS) - 1


# ------------------------------------------------------------------ Liberty

def blocks(text, keyword):
    """(name, body) of each group `keyword (name) { ... }` at any depth."""
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position]


def liberty_functions(paths):
    """Cell name to {output pin: function text}, and the sequential cells."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in blocks(text, "cell"):
            if re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body):
                sequential.add(name)
            pins = {}
            for pin, pin_body in blocks(body, "pin"):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    pins[pin] = function.group(1)
            functions[name] = pins
    return functions, sequential


def compile_function(text):
    """Liberty function to a Python expression over a dict of pin values."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
    expression = re.sub(r"\)\s*(?=values|\()", ") & ", expression)
    expression = re.sub(r"(values\['\w+'\])\s+(?=values|\()", r"\1 & ", expression)
    return compile(expression.strip(), text, "eval")


# ------------------------------------------------------------------ netlist

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and the input ports."""
    with open(path) as handle:
        text = handle.read()
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for port in match.group(4).split(","):
            port = unescape(port)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.append(f"{port}[{bit}]")
            else:
                inputs.append(port)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if pin.group(2).strip():
                pins[pin.group(1)] = unescape(pin.group(2))
        instances.append((cell, name, pins))
    assigns = []
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
        assigns.append((unescape(match.group(1)), unescape(match.group(2))))
    return instances, inputs, assigns


def register_key(name):
    """Register bit name without the suffix that synthesis gives it."""
    return name.split("$")[0]


# ------------------------------------------------------------------ simulation

class Values:
    """Random values of every register bit and input port, by name."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.table = {}

    def __getitem__(self, key):
        if key not in self.table:
            self.table[key] = self.random.getrandbits(WORDS)
        return self.table[key]


def simulate_netlist(instances, inputs, assigns, functions, sequential, values):
    """Every net's value, and each net's driver as (cell, instance)."""
    driver = {}
    net_value = {"1'b0": 0, "1'b1": MASK}
    for port in inputs:
        net_value[port] = values["port:" + port]
    for cell, name, pins in instances:
        if cell in sequential or cell not in functions:
            for pin, net in pins.items():
                if pin in ("QN", "Q"):
                    value = values[register_key(name)]
                    net_value[net] = (~value & MASK) if pin == "QN" else value
                    driver[net] = (cell, name, pin)
                elif pin in functions.get(cell, {}) or pin in ("GCLK", "L", "H"):
                    if cell.startswith("TIELO"):
                        net_value[net] = 0
                    elif cell.startswith("TIEHI"):
                        net_value[net] = MASK
                    else:
                        net_value[net] = values[f"{name}/{pin}"]
                    driver[net] = (cell, name, pin)
            if cell not in functions:
                for pin, net in pins.items():
                    if pin.startswith(("rd_out", "Q", "DO", "dout")) and net not in net_value:
                        net_value[net] = values[f"{name}/{pin}"]
                        driver[net] = (cell, name, pin)
            continue
        for pin in functions[cell]:
            if pin in pins:
                driver[pins[pin]] = (cell, name, pin)
    gates = {}
    for cell, name, pins in instances:
        if cell in functions and cell not in sequential:
            for pin, function in functions[cell].items():
                if pin in pins:
                    gates[pins[pin]] = (cell, name, pin, function, pins)
    alias = dict(assigns)
    compiled = {}

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_value:
                stack.pop()
                continue
            if current in alias:
                source = alias[current]
                if source in net_value:
                    net_value[current] = net_value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in gates:
                net_value[current] = values["open:" + current]
                stack.pop()
                continue
            cell, name, pin, function, pins = gates[current]
            missing = [pins[p] for p in pins if p in function_inputs(function) and pins[p] not in net_value]
            if missing:
                stack.extend(missing)
                continue
            if function not in compiled:
                compiled[function] = compile_function(function)
            pin_values = {p: net_value[pins[p]] for p in function_inputs(function) if p in pins}
            for p in function_inputs(function):
                pin_values.setdefault(p, 0)
            net_value[current] = eval(compiled[function], {}, {"values": pin_values}) & MASK
            stack.pop()
        return net_value[net]

    for net in list(gates):
        value_of(net)
    for net in list(alias):
        value_of(net)
    return net_value, driver


_inputs_cache = {}


def function_inputs(function):
    if function not in _inputs_cache:
        _inputs_cache[function] = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
    return _inputs_cache[function]


def simulate_reference(module, units, values):
    """Each named signal bit of the unit's RTL, from the same values."""
    bit_names = collections.defaultdict(list)
    for name, entry in module["netnames"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{index}]"
            bit_names[bit].append((entry.get("hide_name", 0), label))
    bit_value = {"0": 0, "1": MASK, "x": 0, "z": 0}

    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        bits = port["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{index}]"
            bit_value[bit] = values["input:" + label]

    drivers = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        connections = cell["connections"]
        if kind.startswith("$_") and ("DFF" in kind or "DLATCH" in kind):
            for bit in connections["Q"]:
                names = sorted(bit_names[bit])
                keys = [re.sub(rf"^({'|'.join(units)})\.", r"\1/", label) for hidden, label in names]
                key = next((k for k in keys if k in values.table), keys[0] if keys else f"ff:{bit}")
                bit_value[bit] = values[key]
        elif kind in ("$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_MUX_", "$_NAND_", "$_NOR_", "$_XNOR_",
                      "$_ANDNOT_", "$_ORNOT_", "$_BUF_"):
            drivers[connections["Y"][0]] = (kind, connections)
    operations = {
        "$_AND_": lambda c: c["A"] & c["B"],
        "$_OR_": lambda c: c["A"] | c["B"],
        "$_XOR_": lambda c: c["A"] ^ c["B"],
        "$_NAND_": lambda c: ~(c["A"] & c["B"]),
        "$_NOR_": lambda c: ~(c["A"] | c["B"]),
        "$_XNOR_": lambda c: ~(c["A"] ^ c["B"]),
        "$_ANDNOT_": lambda c: c["A"] & ~c["B"],
        "$_ORNOT_": lambda c: c["A"] | ~c["B"],
        "$_NOT_": lambda c: ~c["A"],
        "$_BUF_": lambda c: c["A"],
        "$_MUX_": lambda c: (c["S"] & c["B"]) | (~c["S"] & c["A"]),
    }

    def value_of(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in bit_value:
                stack.pop()
                continue
            if current not in drivers:
                bit_value[current] = values[f"undriven:{current}"]
                stack.pop()
                continue
            kind, connections = drivers[current]
            inputs = {pin: bits[0] for pin, bits in connections.items() if pin != "Y"}
            missing = [b for b in inputs.values() if b not in bit_value]
            if missing:
                stack.extend(missing)
                continue
            pin_values = {pin: bit_value[b] for pin, b in inputs.items()}
            bit_value[current] = operations[kind](pin_values) & MASK
            stack.pop()
        return bit_value[bit]

    return bit_names, value_of


# ------------------------------------------------------------------ main

def main():
    netlist_path, reference_path, signals_path, unit_list, change_list = sys.argv[1:6]
    liberty_paths = sys.argv[6:]
    units = unit_list.split(",")
    changes = change_list.split()
    signals = []
    one_hot = []
    with open(signals_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or words[0].startswith("#"):
                continue
            if words[0] == "one-hot":
                one_hot.append(words[1])
            elif words[0] in changes and words[1] not in signals:
                signals.append(words[1])

    functions, sequential = liberty_functions(liberty_paths)
    instances, inputs, assigns = read_netlist(netlist_path)
    values = Values(1)
    # every register of the netlist draws its value first, by name
    for cell, name, pins in instances:
        if cell in sequential and ("QN" in pins or "Q" in pins):
            values[register_key(name)]
    # register groups that hold one bit set, such as a round robin's last
    # grant, take only such values, since synthesis may use the others as
    # don't-cares
    for group in one_hot:
        bits = sorted((key for key in values.table if key.startswith(group + "[")),
                      key=lambda key: int(key[len(group) + 1:-1]))
        choice = [values.random.randrange(len(bits)) for _ in range(WORDS)]
        for index, key in enumerate(bits):
            values.table[key] = sum(1 << word for word in range(WORDS) if choice[word] == index)
    with open(reference_path) as handle:
        design = json.load(handle)
    module = next(iter(m for m in design["modules"].values() if not m.get("attributes", {}).get("blackbox")
                       and "top" in m.get("attributes", {})))
    net_value, driver = simulate_netlist(instances, inputs, assigns, functions, sequential, values)

    # the reference's inputs are the netlist's ports
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        for index in range(len(port["bits"])):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if label in net_value:
                values.table["input:" + label] = net_value[label]
            else:
                print(f"# input {label}: no such port, left free", file=sys.stderr)

    bit_names, value_of = simulate_reference(module, units, values)
    print(f"# {len(values.table)} values drawn", file=sys.stderr)

    # signal name to reference bit
    by_label = {}
    for bit, names in bit_names.items():
        for hidden, label in names:
            by_label.setdefault(label, bit)

    # nets by value, each way round
    by_value = collections.defaultdict(list)
    for net, value in net_value.items():
        if net in driver:
            by_value[value].append((net, "true"))
            by_value[~value & MASK].append((net, "inverted"))

    fanout = collections.Counter()
    for cell, name, pins in instances:
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin not in outputs and pin not in ("QN", "Q"):
                fanout[net] += 1

    gate_inputs = {}
    for cell, name, pins in instances:
        if cell in functions and cell not in sequential:
            for pin in functions[cell]:
                if pin in pins:
                    gate_inputs[pins[pin]] = [net for p, net in pins.items() if p not in functions[cell]]

    for signal in signals:
        if signal not in by_label:
            print(f"# {signal}: not in the reference", file=sys.stderr)
            continue
        value = value_of(by_label[signal])
        if value in (0, MASK):
            print(f"# {signal}: constant in the reference", file=sys.stderr)
        entry = {"nets": [], "roots": [], "or": [], "and": []}

        # A root is a match that no buffer or inverter of another match drives.
        matches = by_value.get(value, [])
        names = {net for net, polarity in matches}
        for net, polarity in sorted(matches, key=lambda item: (item[1] != "true", -fanout[item[0]])):
            entry["nets"].append((net, polarity))
            inputs_of = gate_inputs.get(net, [])
            if not (len(inputs_of) == 1 and inputs_of[0] in names):
                entry["roots"].append((net, polarity))

        # Without a match, the signal as the OR or the AND of two nets.
        if not matches:
            entry["or"] = pair(value, by_value, lambda a, b: a | b, lambda v: v & ~value & MASK == 0, fanout)
            if not entry["or"]:
                entry["and"] = pair(value, by_value, lambda a, b: a & b, lambda v: value & ~v & MASK == 0, fanout)
        found = entry["nets"] or entry["or"] or entry["and"]
        print(f"# {signal}: {len(entry['nets'])} nets, {len(entry['roots'])} roots"
              f"{', or of two' if entry['or'] else ''}{', and of two' if entry['and'] else ''}"
              f"{'' if found else ', NOT FOUND'}", file=sys.stderr)
        words = []
        for key in ("nets", "roots", "or", "and"):
            words.append(key + " {" + " ".join(f"{{{{{net}}} {polarity}}}" for net, polarity in entry[key]) + "}")
        print(f"dict set eco_signals {{{signal}}} {{{' '.join(words)}}}")


def pair(value, by_value, combine, candidate, fanout):
    """Two nets that combine to the value, best driven first, or []."""
    found = []
    for other, nets in by_value.items():
        if other in (0, MASK) or other == value or not candidate(other):
            continue
        found.append((other, nets))
    found.sort(key=lambda item: -max(fanout[net] for net, polarity in item[1]))
    found = found[:400]
    for index, (first, first_nets) in enumerate(found):
        for second, second_nets in found[index + 1:]:
            if combine(first, second) == value:
                return [first_nets[0], second_nets[0]]
    return []


if __name__ == "__main__":
    main()
