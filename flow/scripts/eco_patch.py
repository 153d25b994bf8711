#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists."""

# The base and the new netlist come from the same synthesis of the old and the
# new RTL. Every register input, clock-gate enable, macro input and output
# port whose function changed between them is rebuilt in the layout from the
# new netlist's gates, reusing any layout net that already carries the same
# function. Functions are compared by simulation signatures over the
# registers, macro outputs and input ports, and a reused net must also agree
# exhaustively where its support is small. The equivalence check of the
# final netlist decides the result.

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 128
EXHAUSTIVE_SUPPORT = 20
CLOCK_PINS = {"CLK", "CK", "GCLK"}
SCAN_PINS = {"SE", "SI"}
INSERTED_PORTS = ()


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "flop": bool(re.search(r"\bff\s*\(", body)),
                    "box": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                pin_body = re.sub(r"\b(timing|internal_power)\s*\([^)]*\)\s*\{", "{", pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own_attributes(pin_body))
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            outputs = [spec for spec in cell["pins"].values() if spec["direction"] == "output"]
            cell["box"] = cell["box"] or any(spec["function"] is None for spec in outputs)
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def own_attributes(body):
    """Attributes of a group outside its nested groups."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(expression, pins):
    text = expression.replace("'", " ' ")
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'"
                                                       or re.match(r"[A-Za-z_01]\w*$", previous)):
            out.append("&")
        if token in ("!",):
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            out.insert(operand_index(out), "~(")
            out.append(")")
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        elif token in ("(", ")"):
            out.append(token)
        else:
            if token not in pins:
                raise ValueError(f"unknown pin {token} in {expression}")
            out.append(f"v[{token!r}]")
        previous = token
    code = " ".join(out)
    return eval(f"lambda v, ZERO, ONE: {code}")


def operand_index(out):
    """Start of the operand that ends the token list, for a postfix '."""
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        if out[index] == ")":
            depth += 1
        elif out[index] in ("(", "~("):
            depth -= 1
        if depth == 0:
            while index > 0 and out[index - 1] == "~":
                index -= 1
            return index
    return 0


# Netlists

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.assigns = []
        for statement in split_statements(text):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire", "supply")):
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                for name in port_bits(statement):
                    (self.inputs if keyword == "input" else self.outputs).append(name)
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((net_name(left), net_name(right)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise ValueError(f"{path}: cannot parse: {statement[:120]}")
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = split_concatenation(value)
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net_name(bit)
                elif value:
                    pins[pin.group(1)] = net_name(value)
            self.insts[plain(name)] = {"master": master, "pins": pins}

    def drivers(self, cells):
        drivers = {}
        for name, inst in self.insts.items():
            cell = cells.get(inst["master"])
            if cell is None:
                continue
            for pin, net in inst["pins"].items():
                spec = spec_of(cell, pin)
                if spec and spec["direction"] == "output":
                    drivers[net] = (name, pin)
        return drivers

    def loads(self, cells):
        loads = defaultdict(list)
        for name, inst in self.insts.items():
            cell = cells.get(inst["master"])
            if cell is None:
                continue
            for pin, net in inst["pins"].items():
                spec = spec_of(cell, pin)
                if spec and spec["direction"] == "input":
                    loads[net].append((name, pin))
        return loads


def split_concatenation(value):
    inner = value.strip()[1:-1]
    parts = []
    current = ""
    escaped = False
    for char in inner:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char == ",":
            parts.append(current.strip())
            current = ""
        else:
            current += char
    parts.append(current.strip())
    return parts


def spec_of(cell, pin):
    spec = cell["pins"].get(pin)
    if spec is None and "[" in pin:
        spec = cell["pins"].get(pin.split("[", 1)[0])
    return spec


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def port_bits(statement):
    match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
    high, low, names = match.groups()
    out = []
    for name in names.split(","):
        name = plain(name.strip())
        if high is None:
            out.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            out.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return out


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return plain(text)
    match = re.match(r"^(\S+?)\s*\[\s*(\d+)\s*\]$", text)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return text


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Signatures

class Signatures:
    """Values of every net under the same random register and input values."""

    def __init__(self, netlist, cells, sequential_key, seed_words):
        self.netlist = netlist
        self.cells = cells
        self.sequential_key = sequential_key
        self.seed_words = seed_words
        self.drivers = netlist.drivers(cells)
        self.assign_source = {left: right for left, right in netlist.assigns}
        self.values = {}
        self.leaf_of = {}
        self.functions = {}

    def leaf(self, key):
        words = self.seed_words.get(key)
        if words is None:
            digest = hashlib.sha256(key.encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            words = generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)
            self.seed_words[key] = words
        return words

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.resolve(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def resolve(self, net):
        zero = np.zeros(WORDS, dtype=np.uint64)
        ones = ~zero
        if net in ("1'b0", "1'h0"):
            self.values[net] = zero
            return None
        if net in ("1'b1", "1'h1"):
            self.values[net] = ones
            return None
        if net in self.assign_source:
            source = self.assign_source[net]
            if source not in self.values:
                return [source]
            self.values[net] = self.values[source]
            self.leaf_of[net] = self.leaf_of.get(source)
            return None
        driver = self.drivers.get(net)
        if driver is None:
            key = f"port:{net}" if net in self.netlist.inputs else f"undriven:{net}"
            self.values[net] = self.leaf(key)
            self.leaf_of[net] = key
            return None
        name, pin = driver
        inst = self.netlist.insts[name]
        cell = self.cells[inst["master"]]
        if cell["box"]:
            key = self.sequential_key(name, cell, pin)
            state = self.leaf(key[0])
            self.values[net] = ~state if key[1] else state
            self.leaf_of[net] = key[0]
            return None
        inputs = {}
        pending = []
        for input_pin, spec in cell["pins"].items():
            if spec["direction"] != "input":
                continue
            source = inst["pins"].get(input_pin)
            if source is None:
                raise ValueError(f"{name}: pin {input_pin} unconnected")
            if source in self.values:
                inputs[input_pin] = self.values[source]
            else:
                pending.append(source)
        if pending:
            return pending
        function = self.functions.get((inst["master"], pin))
        if function is None:
            function = compile_function(cell["pins"][pin]["function"], cell["pins"])
            self.functions[(inst["master"], pin)] = function
        self.values[net] = np.asarray(function(inputs, zero, ones), dtype=np.uint64)
        return None


def sequential_key_of(name, cell, pin):
    """Leaf variable of a register or macro output, and whether the pin inverts it."""
    if cell["flop"] and pin == "QN":
        return register_key(name), True
    if cell["flop"] and pin == "Q":
        return register_key(name), False
    return f"{name}/{pin}", False


def sinks(netlist, cells):
    """Inputs whose function matters: registers, clock gates, macros, output ports."""
    out = {}
    for name, inst in netlist.insts.items():
        cell = cells.get(inst["master"])
        if cell is None or not cell["box"]:
            continue
        for pin, net in inst["pins"].items():
            spec = spec_of(cell, pin)
            if spec is None or spec["direction"] != "input" or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            key = register_key(name) if cell["flop"] else name
            out[(key, pin)] = (name, net)
    for port in netlist.outputs:
        if not port.startswith(INSERTED_PORTS):
            out[("port", port)] = (None, port)
    return out


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--inserted-ports", default="scan_out",
                        help="output ports that scan adds in the layout, compared nowhere")
    parser.add_argument("--chain-order", required=True)
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--plain-flop", default="DFFHQNx1_ASAP7_75t_L")
    parser.add_argument("--scan-inverter", default="INVx2_ASAP7_75t_L")
    args = parser.parse_args()
    global INSERTED_PORTS
    INSERTED_PORTS = tuple(args.inserted_ports.split())

    cells = read_liberty(args.liberty)
    base = Netlist(args.base)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    for netlist, label in ((base, "base"), (new, "new"), (layout, "layout")):
        missing = {inst["master"] for inst in netlist.insts.values()} - set(cells)
        signal = [m for m in missing if not re.match(r"(FILL|TAP|DECAP)", m)]
        if signal:
            print(f"ERROR {label}: no Liberty cell for {sorted(signal)[:10]}")
            return 2
    seed_words = {}
    signatures = {label: Signatures(netlist, cells, sequential_key_of, seed_words)
                  for label, netlist in (("base", base), ("new", new), ("layout", layout))}

    base_sinks = sinks(base, cells)
    new_sinks = sinks(new, cells)
    layout_sinks = sinks(layout, cells)
    lines = []

    # The layout must carry the base netlist's functions.
    layout_faults = []
    for key, (_, net) in base_sinks.items():
        if key not in layout_sinks:
            layout_faults.append(f"{key} missing in the layout")
            continue
        if not np.array_equal(signatures["base"].value(net), signatures["layout"].value(layout_sinks[key][1])):
            layout_faults.append(f"{key} differs between the base netlist and the layout")
    lines.append(f"sinks: base {len(base_sinks)}, new {len(new_sinks)}, layout {len(layout_sinks)}")
    lines.append(f"layout against base: {len(layout_faults)} differences")
    lines += [f"  {fault}" for fault in layout_faults[:40]]
    if layout_faults:
        write(args.report, lines)
        print("\n".join(lines))
        print("ERROR the layout does not match the base netlist")
        return 1

    changed = []
    for key, (_, net) in sorted(new_sinks.items()):
        if key not in base_sinks:
            changed.append(key)
        elif not np.array_equal(signatures["new"].value(net), signatures["base"].value(base_sinks[key][1])):
            changed.append(key)
    removed_registers = sorted({key[0] for key in base_sinks if key not in new_sinks and key[0] != "port"})
    added_registers = sorted({key[0] for key in new_sinks if key[0] not in {k[0] for k in base_sinks}})
    lines.append(f"changed sinks: {len(changed)}")
    lines += [f"  {key[0]} {key[1]}" for key in changed]
    lines.append(f"registers removed: {' '.join(removed_registers) or 'none'}")
    lines.append(f"registers added: {' '.join(added_registers) or 'none'}")

    # Layout nets by signature, for reuse
    layout_signatures = signatures["layout"]
    layout_drivers = layout_signatures.drivers
    by_signature = defaultdict(list)
    for net, (name, pin) in layout_drivers.items():
        inst = layout.insts[name]
        if inst["master"].startswith(("TIE",)) or pin == "GCLK" or "clknet" in net:
            continue
        by_signature[layout_signatures.value(net).tobytes()].append(net)
    for port in layout.inputs:
        by_signature[layout_signatures.value(port).tobytes()].append(port)

    new_signatures = signatures["new"]
    new_drivers = new_signatures.drivers
    register_names = {register_key(name): name for name, inst in layout.insts.items()
                      if cells.get(inst["master"], {}).get("flop")}
    new_register_names = {register_key(name): name for name, inst in new.insts.items()
                          if cells.get(inst["master"], {}).get("flop")}

    created = {}
    created_pins = defaultdict(dict)
    new_nets = {}
    tcl = []
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"

    def support(netlist_signatures, net, limit):
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = netlist_signatures.leaf_of.get(current)
            netlist_signatures.value(current)
            leaf = netlist_signatures.leaf_of.get(current)
            if leaf is not None:
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
                continue
            source = netlist_signatures.assign_source.get(current)
            if source is not None:
                stack.append(source)
                continue
            driver = netlist_signatures.drivers.get(current)
            if driver is None:
                continue
            inst = netlist_signatures.netlist.insts[driver[0]]
            for pin, spec in cells[inst["master"]]["pins"].items():
                if spec["direction"] == "input":
                    stack.append(inst["pins"][pin])
        return leaves

    def same_exhaustively(new_net, layout_net):
        leaves_new = support(new_signatures, new_net, EXHAUSTIVE_SUPPORT)
        leaves_layout = support(layout_signatures, layout_net, EXHAUSTIVE_SUPPORT)
        if leaves_new is None or leaves_layout is None:
            return False
        leaves = sorted(leaves_new | leaves_layout)
        if len(leaves) > EXHAUSTIVE_SUPPORT:
            return False
        count = 1 << len(leaves)
        saved = {leaf: seed_words[leaf] for leaf in leaves}
        try:
            for start in range(0, max(count, 64 * WORDS), 64 * WORDS):
                patterns = np.arange(start, start + 64 * WORDS, dtype=np.uint64) % np.uint64(count)
                for index, leaf in enumerate(leaves):
                    bits = (patterns >> np.uint64(index)) & np.uint64(1)
                    seed_words[leaf] = np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)
                values = []
                for netlist_signatures, net in ((new_signatures, new_net), (layout_signatures, layout_net)):
                    netlist_signatures.values.clear()
                    values.append(netlist_signatures.value(net).copy())
                if not np.array_equal(values[0], values[1]):
                    return False
            return True
        finally:
            seed_words.update(saved)
            new_signatures.values.clear()
            layout_signatures.values.clear()

    preferred = set()

    def layout_cone(net, limit=4000):
        """Nets in the fan-in of a layout net, down to registers and ports."""
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = layout_drivers.get(current)
            if driver is None:
                continue
            inst = layout.insts[driver[0]]
            cell = cells[inst["master"]]
            if cell["box"]:
                continue
            for pin, spec in cell["pins"].items():
                if spec["direction"] == "input":
                    stack.append(inst["pins"][pin])
        return seen

    def layout_match(net):
        value = new_signatures.value(net).tobytes()
        candidates = by_signature.get(value, [])
        ranked = sorted(candidates, key=lambda name: (name not in preferred, name in layout.inputs, name))
        for candidate in ranked:
            if same_exhaustively(net, candidate):
                return candidate
        return None

    def realize(net):
        """A layout net that carries the new netlist's net."""
        if net in new_nets:
            return new_nets[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            tie = fresh("tie")
            master = "TIEHIx1_ASAP7_75t_L" if net.endswith("1") else "TIELOx1_ASAP7_75t_L"
            out = f"{tie}_net"
            tcl.append(f"eco_cell {master} {tie}")
            tcl.append(f"eco_connect {tie} {'H' if net.endswith('1') else 'L'} {out}")
            created_pins[tie]["H" if net.endswith("1") else "L"] = out
            created[tie] = master
            new_nets[net + tie] = out
            return out
        new_signatures.value(net)
        leaf = new_signatures.leaf_of.get(net)
        driver = new_drivers.get(net)
        if driver is not None and leaf is not None and not leaf.startswith(("port:", "undriven:")):
            name, pin = driver
            key = register_key(name)
            if key in register_names:
                target = layout.insts[register_names[key]]["pins"].get(pin)
                if target is None:
                    raise ValueError(f"layout register {register_names[key]} has no pin {pin}")
                new_nets[net] = target
                return target
            if name in layout.insts:
                target = layout.insts[name]["pins"][pin]
                new_nets[net] = target
                return target
            new_nets[net] = f"{name}__{pin}".replace("$", "_")
            return new_nets[net]
        match = layout_match(net)
        if match is not None:
            new_nets[net] = match
            return match
        if driver is None:
            raise ValueError(f"new net {net} has no driver and no layout match")
        name, pin = driver
        inst = new.insts[name]
        cell_name = fresh("cell")
        out = f"{cell_name}_net"
        new_nets[net] = out
        tcl.append(f"eco_cell {inst['master']} {cell_name}")
        created[cell_name] = inst["master"]
        for input_pin, spec in cells[inst["master"]]["pins"].items():
            if spec["direction"] == "input":
                source = realize(inst["pins"][input_pin])
                created_pins[cell_name][input_pin] = source
                tcl.append(f"eco_connect {cell_name} {input_pin} {tcl_name(source)}")
        created_pins[cell_name][pin] = out
        tcl.append(f"eco_connect {cell_name} {pin} {out}")
        return out

    # New registers take the clock net, and the scan enable, of the layout
    # register on the same clock whose name shares the longest prefix.
    def reference(name, scan):
        clock = new.insts[name]["pins"]["CLK"]
        best = None
        for other, inst in new.insts.items():
            if other == name or inst["pins"].get("CLK") != clock:
                continue
            key = register_key(other)
            if key not in register_names or key in added_registers:
                continue
            layout_inst = layout.insts[register_names[key]]
            if scan and "SE" not in layout_inst["pins"]:
                continue
            common = len(os_commonprefix(key, register_key(name)))
            if best is None or common > best[0] or (common == best[0] and key < best[1]):
                best = (common, key)
        if best is None:
            raise ValueError(f"no layout register on the clock of {name}")
        return register_names[best[1]]

    chains, domains = read_chains(args.chains)
    chain_of = {inst: (chain, index) for chain, members in chains.items() for index, inst in enumerate(members)}
    final_chains = {chain: list(members) for chain, members in chains.items()}
    scan_added = []

    for key in added_registers:
        name = new_register_names[key]
        inst = new.insts[name]
        scan = inst["master"] == args.plain_flop
        master = args.scan_flop if scan else inst["master"]
        clock_reference = reference(name, False)
        clock_net = layout.insts[clock_reference]["pins"]["CLK"]
        tcl.append(f"eco_cell {master} {tcl_name(name)}")
        tcl.append(f"eco_connect {tcl_name(name)} CLK {tcl_name(clock_net)}")
        created[name] = master
        pins = {"CLK": clock_net}
        if scan:
            scan_reference = reference(name, True)
            pins["SE"] = layout.insts[scan_reference]["pins"]["SE"]
            tcl.append(f"eco_connect {tcl_name(name)} SE {tcl_name(pins['SE'])}")
            scan_added.append((name, scan_reference))
        for pin in ("QN", "Q"):
            if pin in inst["pins"]:
                pins[pin] = f"{name}__{pin}".replace("$", "_").replace(".", "_")
                tcl.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(pins[pin])}")
        register_names[key] = name
        layout.insts[name] = {"master": master, "pins": pins}

    # Changed and new register inputs
    rewired = {}
    for key in changed:
        _, net = new_sinks[key]
        preferred.clear()
        if key in layout_sinks:
            preferred.update(layout_cone(layout_sinks[key][1]))
        target = realize(net)
        if key[0] == "port":
            rewired[(key[1], None)] = target
            tcl.append(f"eco_port {tcl_name(key[1])} {tcl_name(target)}")
            continue
        name = register_names.get(key[0], key[0])
        rewired[(name, key[1])] = target
        tcl.append(f"eco_connect {tcl_name(name)} {key[1]} {tcl_name(target)}")

    # Scan chains
    # New scan flops follow their reference register in its chain, removed
    # ones leave it. Each element whose predecessor changed takes the net that
    # fed its new predecessor's old successor, so lockup latches and hold
    # buffers on that link stay in place.
    removed_names = [register_names[key] for key in removed_registers]
    for name in removed_names:
        if name in chain_of:
            final_chains[chain_of[name][0]].remove(name)
    for name, scan_reference in scan_added:
        if scan_reference not in chain_of:
            raise ValueError(f"{scan_reference} is in no scan chain")
        chain = chain_of[scan_reference][0]
        members = final_chains[chain]
        members.insert(members.index(scan_reference) + 1, name)
        domains[name] = domains[scan_reference]
    chain_lines = []
    for chain, members in sorted(final_chains.items()):
        old = chains[chain]
        end = f"scan_out_driver_{chain}"
        old_sequence = ["<scan_in>"] + old + [end]
        new_sequence = ["<scan_in>"] + members + [end]
        successor_of = {old_sequence[index]: old_sequence[index + 1] for index in range(len(old_sequence) - 1)}
        for index in range(1, len(new_sequence)):
            element = new_sequence[index]
            previous = new_sequence[index - 1]
            if successor_of.get(previous) == element:
                continue
            if previous in successor_of:
                follower = successor_of[previous]
                source = layout.insts[follower]["pins"]["A" if follower == end else "SI"]
            else:
                source = layout.insts[previous]["pins"]["QN"]
            pin = "A" if element == end else "SI"
            rewired[(element, pin)] = source
            tcl.append(f"eco_connect {tcl_name(element)} {pin} {tcl_name(source)}")
        if len(members) % 2 != len(old) % 2:
            # The chain now inverts its input, so an inverter goes before its
            # end cell, which stays as it is.
            inverter = f"eco_scan_out_invert_{chain}"
            source = rewired.get((end, "A"), layout.insts[end]["pins"]["A"])
            tcl.append(f"eco_cell {args.scan_inverter} {inverter}")
            tcl.append(f"eco_connect {inverter} A {tcl_name(source)}")
            tcl.append(f"eco_connect {inverter} Y {inverter}_net")
            tcl.append(f"eco_connect {end} A {inverter}_net")
            created[inverter] = args.scan_inverter
            created_pins[inverter] = {"A": source, "Y": f"{inverter}_net"}
            rewired[(end, "A")] = f"{inverter}_net"
            lines.append(f"chain {chain}: {len(old)} -> {len(members)} flops, an inverter before {end}")
        elif len(members) != len(old):
            lines.append(f"chain {chain}: {len(old)} -> {len(members)} flops")
        for member in members:
            chain_lines.append(f"{chain}\t{member}\t{domains[member]}")
    write(args.chain_order, chain_lines)

    # Cells left without loads
    def dead_cells(connections, removed):
        loads = defaultdict(int)
        for name, inst in connections.items():
            if name in removed:
                continue
            cell = cells.get(inst["master"])
            for pin, net in inst["pins"].items():
                spec = spec_of(cell, pin) if cell else None
                if spec and spec["direction"] == "input":
                    loads[net] += 1
        for port in layout.outputs:
            loads[port] += 1
        dead = set()
        changed_any = True
        while changed_any:
            changed_any = False
            for name, inst in connections.items():
                if name in dead or name in removed:
                    continue
                cell = cells.get(inst["master"])
                if cell is None or cell["box"]:
                    continue
                outputs = [net for pin, net in inst["pins"].items()
                           if (spec_of(cell, pin) or {}).get("direction") == "output"]
                if outputs and all(loads[net] == 0 for net in outputs):
                    dead.add(name)
                    changed_any = True
                    for pin, net in inst["pins"].items():
                        if (spec_of(cell, pin) or {}).get("direction") == "input":
                            loads[net] -= 1
        return dead

    before = dead_cells(layout.insts, set())
    patched = {name: {"master": inst["master"], "pins": dict(inst["pins"])} for name, inst in layout.insts.items()}
    for name, master in created.items():
        patched.setdefault(name, {"master": master, "pins": {}})
        patched[name]["pins"].update(created_pins.get(name, {}))
    for (name, pin), net in rewired.items():
        if pin is not None:
            patched[name]["pins"][pin] = net
    removed_set = set(removed_names)
    after = dead_cells(patched, removed_set)
    swept = sorted(after - before)
    for name in removed_names:
        tcl.append(f"eco_remove {tcl_name(name)}")
    for name in swept:
        tcl.append(f"eco_remove {tcl_name(name)}")
    lines.append(f"cells removed: {len(removed_names) + len(swept)} ({len(removed_names)} registers)")
    lines += [f"  {name} {layout.insts[name]['master']}" for name in removed_names + swept]

    lines.append(f"cells created: {len(created)}")
    counts = defaultdict(int)
    for master in created.values():
        counts[master] += 1
    lines += [f"  {master} {count}" for master, count in sorted(counts.items())]
    write(args.tcl, ["# Generated by flow/scripts/eco_patch.py from the base, new and layout netlists"] + tcl)
    write(args.report, lines)
    print("\n".join(lines))
    return 0


def os_commonprefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def read_chains(path):
    chains = defaultdict(list)
    domains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains[int(row["chain"])].append(row["instance"])
            domains[row["instance"]] = row["domain"]
    return chains, domains


def tcl_name(name):
    return "{" + name + "}"


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
