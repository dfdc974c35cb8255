#!/usr/bin/env python3
# Functional difference of two gate netlists as a change list

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "GCLK"}


def log(text):
    print("netlist_diff: " + text, flush=True)


# Liberty: pins, directions, functions and sequential cells
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = cell_body(text, match.end())
            cells[name] = parse_cell(body)
    return cells


def cell_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index]


def parse_cell(body):
    cell = {"pins": {}, "buses": {}, "sequential": False}
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
            "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = cell_body(body, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        cell["pins"][match.group(1)] = (direction.group(1) if direction else "input",
                                        function.group(1) if function else None)
    for match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        bus_body = cell_body(body, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
        cell["buses"][match.group(1)] = direction.group(1) if direction else "input"
    return cell


# Direction and function of a pin or of one bit of a bus pin
def pin_info(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin]
    base = pin.split("[", 1)[0]
    if base in cell["buses"]:
        return (cell["buses"][base], None)
    return None


# Liberty function to a Python expression over named pins
def compile_function(function, pins):
    text = function.replace("'", "")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+&|^()]|\s+", text)
    out = []
    previous_operand = False
    for token in tokens:
        if token.isspace():
            continue
        operand = token not in "!*+&|^()" or token == ")"
        starts_operand = token not in "*+&|^)"
        if previous_operand and starts_operand and token != ")":
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("ONES")
        else:
            if token not in pins:
                raise ValueError("function %s names unknown pin %s" % (function, token))
            out.append("v[%r]" % token)
        previous_operand = operand and token != "!"
    expression = " ".join(out)
    if "^" in expression and ("&" in expression or "|" in expression):
        raise ValueError("function %s mixes XOR with other operators" % function)
    return compile(expression, function, "eval")


# Structural Verilog, one flat module
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError("no module in %s" % path)
    body = module.group(3)
    ports = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in split_names(names):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = keyword
            else:
                for name in split_names(rest):
                    ports[name] = keyword
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            raise ValueError("assign statements are not handled: %s" % statement[:80])
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("unparsed statement in %s: %s" % (path, statement[:120]))
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+)|[^()\s]*)\s*\)", connections):
                if net == "":
                    continue
                if net.startswith("{"):
                    bits = [item for item in re.findall(r"\\\S+|[^,\s{}]+", net)]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = normalise_net(bit)
                else:
                    pins[pin] = normalise_net(net)
            instances[name] = (master, pins)
    return ports, instances


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def split_names(text):
    return [unescape(name.strip()) for name in text.split(",") if name.strip()]


def normalise_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    if re.fullmatch(r"\d+'[bB][01]", net):
        return "1'b" + net[-1]
    return net


# Simulation of one netlist from named sources
class Netlist:
    def __init__(self, label, ports, instances, library, width):
        self.label = label
        self.ports = ports
        self.instances = instances
        self.library = library
        self.width = width
        self.driver = {}
        self.loads = defaultdict(list)
        self.codes = {}
        for name, (master, pins) in instances.items():
            cell = library.get(master)
            if cell is None:
                if pins:
                    raise ValueError("%s: no Liberty view for %s (%s)" % (label, master, name))
                continue
            for pin, net in pins.items():
                info = pin_info(cell, pin)
                if info is None:
                    raise ValueError("%s: %s has no pin %s" % (label, master, pin))
                direction = info[0]
                if direction == "output":
                    if net in self.driver:
                        raise ValueError("%s: net %s has two drivers" % (label, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))

    def is_sequential(self, name):
        master = self.instances[name][0]
        return self.library[master]["sequential"]

    # Order the combinational cells by their inputs
    def levelize(self):
        known = {"1'b0", "1'b1"}
        for net, (name, pin) in self.driver.items():
            if name == "<port>" or self.is_sequential(name):
                known.add(net)
        pending = {}
        ready = []
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None or cell["sequential"]:
                continue
            inputs = [net for pin, net in pins.items() if pin_info(cell, pin)[0] != "output"]
            missing = {net for net in inputs if net not in known}
            pending[name] = missing
            if not missing:
                ready.append(name)
        waiting = defaultdict(list)
        for name, missing in pending.items():
            for net in missing:
                waiting[net].append(name)
        steps = []
        order = []
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = [(pin, net) for pin, net in pins.items() if pin_info(cell, pin)[0] != "output"]
            outputs = []
            for pin, net in pins.items():
                if pin_info(cell, pin)[0] != "output":
                    continue
                outputs.append((net, self.code(master, pin), "x:%s/%s" % (name, pin)))
                order.append(net)
                for other in waiting.pop(net, []):
                    pending[other].discard(net)
                    if not pending[other]:
                        ready.append(other)
            steps.append((inputs, outputs))
        unresolved = [name for name, missing in pending.items() if missing]
        if unresolved:
            for name in unresolved[:5]:
                log("%s: %s waits for %s" % (self.label, name, sorted(pending[name])[:3]))
            raise ValueError("%s: %d cells on a loop or on undriven nets" % (self.label, len(unresolved)))
        self.steps = steps
        self.order = order

    # Value sequences of every net, as one number each
    # Half of the rounds draw each source with a bias of its own, so that
    # wide decodes, which even values seldom reach, are seen too.
    def simulate(self, seed, rounds):
        if not hasattr(self, "steps"):
            self.levelize()
        ones = (1 << self.width) - 1
        signatures = defaultdict(int)
        sources = [(net, ("port:" + pin) if name == "<port>" else "cell:%s/%s" % (name, pin))
                   for net, (name, pin) in self.driver.items()
                   if name == "<port>" or self.is_sequential(name)]
        for round_number in range(rounds):
            values = {"1'b0": 0, "1'b1": ones}
            for net, key in sources:
                generator = random.Random("%d:%d:%s" % (seed, round_number, key))
                value = generator.getrandbits(self.width)
                if round_number % 2:
                    bias = generator.randrange(3)
                    if bias == 1:
                        value &= generator.getrandbits(self.width) & generator.getrandbits(self.width)
                    elif bias == 2:
                        value |= generator.getrandbits(self.width) | generator.getrandbits(self.width)
                values[net] = value
            environment = {"ONES": ones}
            for inputs, outputs in self.steps:
                pins = {pin: values[net] for pin, net in inputs}
                for net, code, key in outputs:
                    if code is None:
                        values[net] = random.Random("%d:%d:%s" % (seed, round_number, key)).getrandbits(self.width)
                    else:
                        values[net] = eval(code, environment, {"v": pins}) & ones
            for net in self.loads:
                if net not in values:
                    raise ValueError("%s: net %s has loads and no driver" % (self.label, net))
            for net, value in values.items():
                signatures[net] = hash((signatures[net], value))
        return dict(signatures)

    def code(self, master, pin):
        key = (master, pin)
        if key not in self.codes:
            cell = self.library[master]
            function = cell["pins"][pin][1]
            self.codes[key] = compile_function(function, cell["pins"]) if function else None
        return self.codes[key]


# Inputs that carry the function: data of registers and macros, outputs
def sinks(netlist, skip_ports):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library.get(master)
        if cell is None or not (cell["sequential"] or cell.get("macro")):
            continue
        for pin, net in pins.items():
            if pin_info(cell, pin)[0] == "output" or pin in CLOCK_PINS or pin in ("SE", "SI"):
                continue
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            points[("<port>", port)] = port
    return points


def db_name(name):
    # Names that the netlist escapes keep their brackets escaped in the database
    return name.replace("[", "\\[").replace("]", "\\]") if not re.fullmatch(r"[\w$]+\[\d+\]", name) else name


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="macro cells, taken as sources")
    parser.add_argument("--clock", nargs="*", default=["core_clk", "ring_clk"])
    parser.add_argument("--skip-port", nargs="*", default=[r"scan_out\[\d+\]"])
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--rounds", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="change list, Tcl")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    log("reading %s and %s" % (arguments.old, arguments.new))
    old_ports, old_instances = read_netlist(arguments.old)
    new_ports, new_instances = read_netlist(arguments.new)
    if old_ports != new_ports:
        raise SystemExit("netlist_diff: the ports differ")
    masters = {master for master, _ in old_instances.values()} | {master for master, _ in new_instances.values()}
    library = read_liberty(arguments.liberty, masters)
    for macro in arguments.macro:
        if macro in library:
            library[macro]["macro"] = True
            library[macro]["sequential"] = True
    missing = sorted(master for master in masters if master not in library)
    physical = [master for master in missing
                if not any(pins for m, pins in old_instances.values() if m == master)
                and not any(pins for m, pins in new_instances.values() if m == master)]
    if len(physical) != len(missing):
        raise SystemExit("netlist_diff: no Liberty view for %s" % sorted(set(missing) - set(physical)))
    log("%d old cells, %d new cells, %d masters" % (len(old_instances), len(new_instances), len(library)))

    # Pair registers that synthesis named anew
    # A register's name ends in the kind of flop that synthesis inferred
    # ($_SDFFE_PP1P_, say), which a new reset value changes. A new register
    # whose name before that suffix is that of exactly one start register
    # missing from the new netlist is that start register, with a new input
    # cone, so that the start's flop and its place in the chain stay.
    def stem(name):
        return name.rsplit("$_", 1)[0] if "$_" in name else name

    def is_register(master):
        cell = library.get(master)
        return bool(cell and cell["sequential"] and not cell.get("macro"))

    # The start's flop then takes the new name, which the equivalence check
    # needs to pair it with the new reset value.
    old_by_stem = defaultdict(list)
    for name, (master, pins) in old_instances.items():
        if name not in new_instances and is_register(master):
            old_by_stem[stem(name)].append(name)
    renamed = []
    for name in sorted(new_instances):
        if name in old_instances or not is_register(new_instances[name][0]):
            continue
        matches = old_by_stem.get(stem(name), [])
        if len(matches) == 1:
            new_instances[matches[0]] = new_instances.pop(name)
            old_by_stem[stem(name)] = []
            renamed.append((matches[0], name))
            log("register %s of the new netlist is the start's %s" % (name, matches[0]))

    # Simulate both netlists with the same values
    # Every port, register output and macro output takes the same random
    # values in both, by name. A net of the new netlist whose values equal a
    # start net's is taken from the start, and the rest of each changed cone
    # is copied. The values only choose the cut points, and the equivalence
    # check proves the result.
    old = Netlist("old", old_ports, old_instances, library, arguments.width)
    new = Netlist("new", new_ports, new_instances, library, arguments.width)
    old_values = old.simulate(arguments.seed, arguments.rounds)
    new_values = new.simulate(arguments.seed, arguments.rounds)

    # Old nets by value, drivers ahead of their buffers
    clock_nets = set()
    for name, (master, pins) in old_instances.items():
        cell = library.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in CLOCK_PINS and pin_info(cell, pin)[0] != "output":
                clock_nets.add(net)
    by_value = {}
    # Ports come last, so that new cells take the buffer behind an input port
    candidates = [net for net, (name, pin) in old.driver.items() if name != "<port>" and old.is_sequential(name)]
    candidates += old.order
    candidates += [net for net, (name, pin) in old.driver.items() if name == "<port>"]
    for net in candidates:
        if net in clock_nets or net in arguments.clock:
            continue
        by_value.setdefault(old_values[net], net)

    # Compare the function at every sink
    old_sinks = sinks(old, arguments.skip_port)
    new_sinks = sinks(new, arguments.skip_port)
    new_registers = sorted(name for name in new_instances
                           if name not in old_instances and new.is_sequential(name))
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[0] in new_registers:
            continue
        if key not in old_sinks:
            raise SystemExit("netlist_diff: the start netlist has no %s/%s" % key)
        if old_values[old_sinks[key]] != new_values[net]:
            changed.append(key)
    log("%d sinks compared, %d changed, %d new registers" % (len(new_sinks), len(changed), len(new_registers)))
    if not changed and not new_registers and not renamed:
        log("FAIL, the new netlist does what the start does at every register, macro and output, "
            "so the patch changes no cell of the netlist")
        sys.exit(1)

    # Copy each changed sink's cone down to nets that the start has
    commands = []
    added_cells = []
    added_nets = {}
    mapped = {}
    counter = [0]

    def new_net_name():
        counter[0] += 1
        return "%snet_%d" % (arguments.prefix, counter[0])

    def take(net, local=()):
        value = new_values[net]
        for candidate in local:
            if old_values[candidate] == value:
                return ("old", candidate)
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            mapped[net] = ("tie", net[-1])
            return mapped[net]
        if value in by_value:
            mapped[net] = ("old", by_value[value])
            return mapped[net]
        name, pin = new.driver[net]
        if name == "<port>":
            raise SystemExit("netlist_diff: port %s has no equal in the start" % net)
        if name not in new_registers and new.is_sequential(name):
            raise SystemExit("netlist_diff: output %s of register %s differs from the start's" % (pin, name))
        copy_cell(name)
        return mapped[net]

    copied = {}

    # Copy a cell of the new netlist; a private copy serves one sink alone
    def copy_cell(name, local=None):
        if local is None and name in copied:
            return copied[name]
        master, pins = new_instances[name]
        if name in new_registers:
            cell_name = name
        else:
            cell_name = "%scell_%d" % (arguments.prefix, len(added_cells) + 1)
        outputs = {}
        cell = library[master]
        for pin, net in pins.items():
            if pin_info(cell, pin)[0] == "output":
                if local is None and net in mapped:
                    outputs[pin] = mapped[net][1]
                    continue
                eco_net = new_net_name()
                added_nets[eco_net] = net
                outputs[pin] = eco_net
                if local is None:
                    mapped[net] = ("new", eco_net)
        if local is None:
            copied[name] = cell_name
        added_cells.append((cell_name, master, name, outputs, local or ()))
        return cell_name

    # Nets that carry one start net's value to a pin through buffers,
    # nearest the pin first
    def buffer_chain(net):
        chain = [net]
        while net in old.driver:
            name, pin = old.driver[net]
            if name == "<port>":
                break
            master, pins = old_instances[name]
            cell = library[master]
            inputs = [n for p, n in pins.items() if pin_info(cell, p)[0] != "output"]
            if len(inputs) != 1 or old_values[inputs[0]] != old_values[net]:
                break
            net = inputs[0]
            chain.append(net)
        return chain

    # Follow the new netlist's buffers back to the logic that drives them
    def logic_net(net):
        while net in new.driver:
            name, pin = new.driver[net]
            if name == "<port>" or new.is_sequential(name):
                break
            master, pins = new_instances[name]
            cell = library[master]
            inputs = [n for p, n in pins.items() if pin_info(cell, p)[0] != "output"]
            if len(inputs) != 1 or new_values[inputs[0]] != new_values[net]:
                break
            net = inputs[0]
        return net

    # Give each changed sink its own last gate, behind the start's buffers
    connections = []
    for key in changed:
        name, pin = key
        local = buffer_chain(old_sinks[key])
        net = logic_net(new_sinks[key])
        kind, target = take(net, local) if (new_values[net] in by_value or
                                            any(old_values[n] == new_values[net] for n in local) or
                                            net in ("1'b0", "1'b1")) else (None, None)
        if kind is None:
            driver, driver_pin = new.driver[net]
            if driver == "<port>" or new.is_sequential(driver):
                kind, target = take(net, local)
            else:
                cell_name = copy_cell(driver, local)
                kind, target = "new", added_cells[-1][3][driver_pin]
        connections.append((name, pin, kind, target))
    for name in new_registers:
        copy_cell(name)

    # Wire the copied cells' inputs, which may copy more
    done = set()
    while True:
        queue = [entry for entry in added_cells if entry[0] not in done]
        if not queue:
            break
        for cell_name, master, source, outputs, local in queue:
            done.add(cell_name)
            cell = library[master]
            for pin, net in new_instances[source][1].items():
                if pin_info(cell, pin)[0] == "output":
                    connections.append((cell_name, pin, "new", outputs[pin]))
                elif pin in CLOCK_PINS and cell["sequential"]:
                    if net not in arguments.clock:
                        raise SystemExit("netlist_diff: new register %s is clocked by %s, not a clock port" % (source, net))
                    connections.append((cell_name, pin, "clock", net))
                else:
                    kind, target = take(net, local)
                    connections.append((cell_name, pin, kind, target))

    # Start cells that the change leaves without loads
    loads = {net: set(load) for net, load in old.loads.items()}
    for name, pin, kind, target in connections:
        if name in old_instances:
            previous = old_instances[name][1].get(pin)
            if previous is not None:
                loads[previous].discard((name, pin))
        if kind == "old":
            loads.setdefault(target, set()).add((name, pin))
    removed = []
    queue = [old_instances[name][1].get(pin) for name, pin, kind, target in connections if name in old_instances]
    while queue:
        net = queue.pop()
        if net is None or loads.get(net) or net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name == "<port>" or name in removed or old.is_sequential(name) or \
                library[old_instances[name][0]].get("macro"):
            continue
        master, pins = old_instances[name]
        outputs = [n for p, n in pins.items() if pin_info(library[master], p)[0] == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(name)
        for p, n in pins.items():
            if pin_info(library[master], p)[0] != "output":
                loads[n].discard((name, p))
                queue.append(n)

    # Check the patched start against the new netlist with other values
    patched_instances = {name: (master, dict(pins)) for name, (master, pins) in old_instances.items()
                         if name not in removed}
    tie_count = 0
    for cell_name, master, source, outputs, local in added_cells:
        patched_instances[cell_name] = (master, {})
    for name, pin, kind, target in connections:
        if kind == "tie":
            tie_count += 1
            net = "1'b" + target
        else:
            net = target
        patched_instances[name][1][pin] = net
    patched = Netlist("patched", old_ports, patched_instances, library, arguments.width)
    check_seed = arguments.seed + 1000
    patched_values = patched.simulate(check_seed, arguments.rounds)
    new_values_check = new.simulate(check_seed, arguments.rounds)
    patched_sinks = sinks(patched, arguments.skip_port)
    mismatches = [key for key, net in new_sinks.items()
                  if patched_values[patched_sinks[key]] != new_values_check[net]]
    log("check with seed %d: %d of %d sinks differ" % (check_seed, len(mismatches), len(new_sinks)))
    for key in mismatches[:10]:
        log("  differs: %s/%s" % key)

    # Write the change list
    with open(arguments.out, "w") as handle:
        handle.write("# Change list from %s to %s, written by eco/netlist_diff.py\n" % (arguments.old, arguments.new))
        for eco_net in sorted(added_nets, key=lambda text: int(text.rsplit("_", 1)[1])):
            handle.write("eco_add_net %s\n" % tcl_word(eco_net))
        for cell_name, master, source, outputs, local in added_cells:
            handle.write("eco_add_cell %s %s\n" % (tcl_word(db_name(cell_name)), master))
        for name, pin, kind, target in connections:
            instance = tcl_word(db_name(name))
            if kind == "clock":
                handle.write("eco_clock %s %s %s\n" % (instance, pin, target))
            elif kind == "tie":
                handle.write("eco_tie %s %s %s\n" % (instance, pin, target))
            else:
                handle.write("eco_connect %s %s %s\n" % (instance, pin, tcl_word(db_name(target))))
        for old_name, new_name in renamed:
            handle.write("eco_rename_cell %s %s\n" % (tcl_word(db_name(old_name)), tcl_word(db_name(new_name))))
        for name in removed:
            handle.write("eco_remove_cell %s\n" % tcl_word(db_name(name)))

    masters_added = defaultdict(int)
    for cell_name, master, source, outputs, local in added_cells:
        masters_added[master] += 1
    with open(arguments.summary, "w") as handle:
        handle.write("changed sinks %d\n" % len(changed))
        handle.write("cells added %d (registers %d)\n" % (len(added_cells), len(new_registers)))
        handle.write("nets added %d\n" % len(added_nets))
        handle.write("start pins reconnected %d\n" % sum(1 for c in connections if c[0] in old_instances))
        handle.write("ties %d\n" % tie_count)
        handle.write("cells removed %d\n" % len(removed))
        handle.write("registers renamed %d\n" % len(renamed))
        handle.write("check mismatches %d\n" % len(mismatches))
        for key in changed:
            handle.write("changed %s/%s\n" % key)
        for name in new_registers:
            handle.write("register %s\n" % name)
        for old_name, new_name in renamed:
            handle.write("renamed %s %s\n" % (old_name, new_name))
        for name in removed:
            handle.write("removed %s %s\n" % (name, old_instances[name][0]))
        for master in sorted(masters_added):
            handle.write("master %s %d\n" % (master, masters_added[master]))
    log("%d cells added (%d registers), %d removed, %d start pins reconnected" % (
        len(added_cells), len(new_registers), len(removed), sum(1 for c in connections if c[0] in old_instances)))
    if mismatches:
        sys.exit(1)


if __name__ == "__main__":
    main()
