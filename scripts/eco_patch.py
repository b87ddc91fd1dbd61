#!/usr/bin/env python3
"""Functional ECO patch

Compares the resynthesized netlist with the routed layout by random
simulation and writes the cells that the layout lacks as a Tcl patch.

usage: eco_patch.py ROUTED.def SYNTH.v SIBLINGS.txt PATCH.tcl REPORT.txt PORT_BUFFER LIBERTY...

SIBLINGS.txt holds one rule a line, "NEW OLD": a new state element whose name
contains NEW is placed at the layout's register whose name has OLD there.
"""

import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
ECO_PREFIX = "eco1_"


def name_key(name):
    return name.replace("\\", "")


def def_name(key):
    return key.replace("[", "\\[").replace("]", "\\]")


# Liberty: pin directions and output functions of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth:
                    char = body[pin_end]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    # Liberty operators, tightest first: ! and ' (not), ^ (xor), * & or a space (and), + | (or)
    text = expression.strip()
    if text in ("0", "1"):
        return None, text
    tokens = [token for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|\s+", text) if not token.isspace()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            result = "(MASK^%s)" % unary()
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in inputs:
            result = "v['%s']" % token
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            result = "(MASK^%s)" % result
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = "(%s^%s)" % (result, unary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s&%s)" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = "(%s|%s)" % (result, conjunction())
        return result

    try:
        code = disjunction()
    except KeyError:
        return None, None
    if peek() is not None:
        raise ValueError(expression)
    return code, None


# Netlists: instance name -> (master, {pin: net key})
def read_def(path):
    instances = {}
    locations = {}
    nets = {}
    ports = set()
    section = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)([^;]*);", components):
        name = name_key(match.group(1))
        instances[name] = [match.group(2), {}]
        location = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if location:
            locations[name] = (int(location.group(1)) / units, int(location.group(2)) / units)
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
        locations["PIN " + name_key(match.group(2))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)((?:\s*\(\s*[^)]*\))*)", section):
        net = name_key(match.group(1))
        nets[net] = match.group(1)
        for connection in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            instance, pin = connection.group(1), connection.group(2)
            if instance == "PIN":
                ports.add(net)
                continue
            instance = name_key(instance)
            if instance in instances:
                instances[instance][1][pin] = net
    return instances, locations, nets, ports, units


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    module = text[text.index("module"):]
    header_end = module.index(";")
    body = module[header_end + 1:]
    instances = {}
    inputs = set()
    outputs = set()
    for match in re.finditer(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", body):
        names = ["%s[%d]" % (match.group(4), bit) for bit in
                 range(min(int(match.group(2)), int(match.group(3))), max(int(match.group(2)), int(match.group(3))) + 1)] \
            if match.group(2) else [match.group(4)]
        (inputs if match.group(1) == "input" else outputs).update(names)
    statement = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        name = name_key(match.group(2).strip())
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", match.group(3)):
            if connection.group(2) is None:
                continue
            pins[connection.group(1)] = name_key(connection.group(2).strip())
        instances[name] = [master, pins]
    if re.search(r"\bassign\b", body):
        raise SystemExit("eco-patch: the netlist has assign statements, which this script does not read")
    return instances, inputs, outputs


class Design:
    def __init__(self, instances, cells, constant):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit("eco-patch: no Liberty cell %s (instance %s)" % (master, name))
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.constant = constant
        self.values = {}
        self.compiled = {}

    def signature(self, net, cut):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            value = cut(top)
            if value is not None:
                self.values[top] = value
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.values[top] = MASK
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.values[top] = 0
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.instances[name]
            cell = self.cells[master]
            missing = [pins[input_pin] for input_pin, (direction, _) in cell["pins"].items()
                       if direction == "input" and input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = cell["pins"][pin][1]
            inputs = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0
                      for input_pin, (direction, _) in cell["pins"].items() if direction == "input"}
            key = (master, pin)
            if key not in self.compiled:
                code, constant = compile_function(function, inputs) if function else (None, None)
                self.compiled[key] = (compile(code, master, "eval") if code else None, constant)
            code, constant = self.compiled[key]
            if constant is not None:
                self.values[top] = 0 if constant == "0" else MASK
            elif code is None:
                raise SystemExit("eco-patch: cannot evaluate %s/%s (%s)" % (name, pin, master))
            else:
                self.values[top] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]


def main():
    routed_def, synth_v, siblings_txt, patch_tcl, report_txt, port_buffer = sys.argv[1:7]
    cells = read_liberty(sys.argv[7:])
    siblings = [line.split() for line in open(siblings_txt) if line.strip() and not line.startswith("#")]
    log = open(report_txt, "w")

    def say(text):
        print("eco-patch: " + text)
        log.write(text + "\n")

    routed_instances, locations, routed_net_names, routed_ports, _ = read_def(routed_def)
    synth_instances, synth_inputs, synth_outputs = read_verilog(synth_v)
    say("routed layout: %d instances, %d nets; new netlist: %d instances" %
        (len(routed_instances), len(routed_net_names), len(synth_instances)))

    # Keep only the logic cells of the layout, without fill and taps
    routed_instances = {name: value for name, value in routed_instances.items() if value[0] in cells}
    routed = Design(routed_instances, cells, None)
    synth = Design(synth_instances, cells, None)

    # Cut points: ports by name, state elements by instance and pin
    generator = random.Random(1)
    states = {}

    def state(key):
        if key not in states:
            states[key] = generator.getrandbits(PATTERNS)
        return states[key]

    # Functions are compared with scan_en at 0, as in functional mode. A net
    # is reused only if it also equals with scan_en free, so that no new cell
    # takes a net that scan logic merely holds at the right value.
    held = {"scan_en": 0}

    def cut_for(design, ports, scan_free=False):
        def cut(net):
            if net in held:
                return state("port " + net) if scan_free else held[net]
            driver = design.driver.get(net)
            if driver is None:
                return state("port " + net) if net in ports else None
            name, pin = driver
            master = design.instances[name][0]
            if not cells[master]["sequential"] and cells[master]["pins"][pin][1] is not None:
                return None
            # A flop's QN is the complement of the state that its D took
            if pin == "QN":
                return MASK ^ state("state " + name)
            if pin == "Q":
                return state("state " + name)
            return state("pin %s/%s" % (name, pin))
        return cut

    routed_cut = cut_for(routed, routed_ports)
    synth_cut = cut_for(synth, synth_inputs)
    routed_free = Design(routed_instances, cells, None)
    synth_free = Design(synth_instances, cells, None)
    routed_free_cut = cut_for(routed_free, routed_ports, True)
    synth_free_cut = cut_for(synth_free, synth_inputs, True)

    # Endpoints: data inputs of state elements and macros, and output ports
    def endpoints(design):
        points = {}
        for name, (master, pins) in design.instances.items():
            cell = cells[master]
            if not cell["sequential"] and not master.startswith("fake"):
                continue
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("input", None))[0]
                if direction != "input" or pin in ("CLK", "clk", "SE", "SI") or re.match(r"^(clk|CLK|GCLK)", pin):
                    continue
                points[(name, pin)] = net
        return points

    routed_points = endpoints(routed)
    synth_points = endpoints(synth)

    routed_registers = {name for name, (master, _) in routed.instances.items() if cells[master]["sequential"]}
    synth_registers = {name for name, (master, _) in synth.instances.items() if cells[master]["sequential"]}
    lost = sorted(name for name in synth_registers - routed_registers) if False else []
    missing = sorted(name for name in routed_registers - synth_registers
                     if not re.search(r"lockup|clkgate|icg", name, re.I) and "$" in name)
    if missing:
        say("%d registers of the layout are not in the new netlist, for example %s" % (len(missing), missing[:5]))
        raise SystemExit(1)

    # Signatures of every net that an endpoint of the layout reads
    for (name, pin), net in routed_points.items():
        routed.signature(net, routed_cut)
    for net in routed.driver:
        routed.signature(net, routed_cut)
    by_signature = defaultdict(list)
    clock_nets = set()
    for name, (master, pins) in routed.instances.items():
        for pin, net in pins.items():
            if pin in ("CLK", "GCLK") or master.startswith(("ICG",)):
                clock_nets.add(net)
    for net, value in routed.values.items():
        if net in routed_ports or net in clock_nets or net in held:
            continue
        if net not in routed.driver:
            continue
        by_signature[(value, routed_free.signature(net, routed_free_cut))].append(net)

    def buffer_driven(net):
        master = routed.instances[routed.driver[net][0]][0]
        return master.startswith(("BUF", "HB", "CKINV", "INVx"))

    def key_of(net):
        return (synth.signature(net, synth_cut), synth_free.signature(net, synth_free_cut))

    def best_routed(value):
        candidates = by_signature.get(value)
        if not candidates:
            return None
        return min(candidates, key=lambda net: (buffer_driven(net), len(routed.loads[net]), net))

    # Endpoints whose function changed, and new state elements
    changed = []
    for (name, pin), net in sorted(synth_points.items()):
        value = synth.signature(net, synth_cut)
        if name in routed_registers:
            routed_net = routed_points.get((name, pin))
            if routed_net is None:
                say("endpoint %s/%s is not in the layout" % (name, pin))
                raise SystemExit(1)
            if routed.signature(routed_net, routed_cut) != value:
                changed.append((name, pin, net))
    for port in sorted(synth_outputs):
        if synth.signature(port, synth_cut) != routed.signature(port, routed_cut) and not port.startswith("scan_out"):
            say("output port %s changed, which an ECO that keeps the pins cannot take" % port)
            raise SystemExit(1)
    new_registers = sorted(synth_registers - routed_registers)
    say("%d endpoints of the layout change their function, %d new state elements" % (len(changed), len(new_registers)))

    # Copy the cone of every changed endpoint back to nets that the layout already has
    new_cells = {}
    new_nets = {}
    mapped = {}
    port_anchors = {}

    def need(net):
        if net in mapped:
            return mapped[net]
        driver = synth.driver.get(net)
        if driver is not None and driver[0] in routed_registers and cells[synth.instances[driver[0]][0]]["sequential"]:
            name, pin = driver
            target = routed.instances[name][1].get(pin)
            if target is None:
                raise SystemExit("eco-patch: %s/%s has no net in the layout" % (name, pin))
            mapped[net] = ("old", target)
            return mapped[net]
        if net in synth_inputs:
            candidate = best_routed(key_of(net))
            if candidate is not None:
                mapped[net] = ("old", candidate)
                return mapped[net]
            # An input that release 1.0 left unread gets a port buffer of its own
            if net not in routed_ports or routed.loads[net]:
                raise SystemExit("eco-patch: input %s has no buffered net in the layout" % net)
            cell_name = ECO_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", net) + "_port_buffer"
            new_name = ECO_PREFIX + "n%d" % (len(new_nets) + 1)
            new_nets[new_name] = net
            new_cells[cell_name] = (port_buffer, {"A": ("old", net), "Y": ("new", new_name)}, None)
            port_anchors[cell_name] = locations["PIN " + net]
            mapped[net] = ("new", new_name)
            return mapped[net]
        value = key_of(net)
        # A constant takes a tie cell of its own beside its loads
        constant = value in ((0, 0), (MASK, MASK))
        if (driver is None or driver[0] not in new_registers) and not constant:
            candidate = best_routed(value)
            if candidate is not None:
                mapped[net] = ("old", candidate)
                return mapped[net]
        if driver is None:
            raise SystemExit("eco-patch: net %s has no driver and no match in the layout" % net)
        name, _ = driver
        master, pins = synth.instances[name]
        cell_name = name if name in new_registers else ECO_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name)
        connections = {}
        new_cells[cell_name] = (master, connections, name)
        for pin, pin_net in pins.items():
            if cells[master]["pins"].get(pin, ("input", None))[0] == "output":
                new_name = ECO_PREFIX + "n%d" % (len(new_nets) + 1)
                new_nets[new_name] = pin_net
                mapped[pin_net] = ("new", new_name)
                connections[pin] = ("new", new_name)
        for pin, pin_net in pins.items():
            direction = cells[master]["pins"].get(pin, ("input", None))[0]
            if direction == "output":
                continue
            if name in new_registers and pin == "CLK":
                connections[pin] = ("clock", pin_net)
                continue
            connections[pin] = need(pin_net)
        return mapped[net]

    sys.setrecursionlimit(100000)
    rewires = []
    for name, pin, net in changed:
        rewires.append((name, pin, need(net)))
    for name in new_registers:
        master, pins = synth.instances[name]
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("input", None))[0] == "output":
                need(net)

    # Clock of each new state element: the driver of its clock net in the new netlist
    clock_roots = {}
    for cell_name, (master, connections, source) in new_cells.items():
        for pin, (kind, net) in connections.items():
            if kind != "clock":
                continue
            root = synth.driver.get(net)
            if root is None or root[0] not in routed.instances:
                raise SystemExit("eco-patch: the clock of %s comes from %s, which the layout lacks" % (cell_name, root))
            clock_roots[cell_name] = root

    # Place each new cell at the mean of the cells that it joins
    position = {}
    anchors = defaultdict(list)
    neighbours = defaultdict(set)
    for cell_name, location in port_anchors.items():
        anchors[cell_name].extend([location] * 4)
    for cell_name, (master, connections, source) in new_cells.items():
        for pin, (kind, net) in connections.items():
            if kind == "old":
                driver = routed.driver.get(net)
                if driver and driver[0] in locations:
                    anchors[cell_name].append(locations[driver[0]])
            elif kind == "new":
                neighbours[cell_name].add(net)
    for name, pin, (kind, net) in rewires:
        owner = [cell for cell, (master, connections, source) in new_cells.items()
                 if any(value == (kind, net) and cells[master]["pins"][p][0] == "output"
                        for p, value in connections.items())]
        for cell in owner:
            anchors[cell].append(locations[name])
    net_cells = defaultdict(set)
    for cell_name, (master, connections, source) in new_cells.items():
        for pin, (kind, net) in connections.items():
            if kind == "new":
                net_cells[net].add(cell_name)
    # New state elements go beside the register of the same role
    by_base = {name.split("$")[0]: name for name in routed_registers}
    pinned = set()
    for cell_name in new_cells:
        if cell_name not in new_registers:
            continue
        base = cell_name.split("$")[0]
        for new, old in siblings:
            if new in base:
                sibling = by_base.get(base.replace(new, old, 1))
                if sibling is None:
                    raise SystemExit("eco-patch: %s has no sibling %s" % (cell_name, base.replace(new, old, 1)))
                position[cell_name] = locations[sibling]
                pinned.add(cell_name)
                break
        else:
            raise SystemExit("eco-patch: no sibling rule places %s" % cell_name)
    for cell_name in new_cells:
        if anchors[cell_name] and cell_name not in pinned:
            xs, ys = zip(*anchors[cell_name])
            position[cell_name] = (sum(xs) / len(xs), sum(ys) / len(ys))
    for _ in range(200):
        for cell_name in new_cells:
            if cell_name in pinned:
                continue
            points = list(anchors[cell_name])
            for net in neighbours[cell_name]:
                points.extend(position[other] for other in net_cells[net] if other != cell_name and other in position)
            if points:
                xs, ys = zip(*points)
                position[cell_name] = (sum(xs) / len(xs), sum(ys) / len(ys))
    unplaced = [cell for cell in new_cells if cell not in position]
    if unplaced:
        raise SystemExit("eco-patch: no place for %s" % unplaced[:5])

    # Write the patch
    def tcl(text):
        return "{" + text + "}"

    def net_ref(reference):
        kind, net = reference
        return "%s %s" % (kind, tcl(routed_net_names.get(net, net) if kind == "old" else net))

    with open(patch_tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s and %s\n" % (routed_def, synth_v))
        out.write("set eco_nets {\n")
        for net in sorted(new_nets):
            out.write("    %s\n" % net)
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell_name in sorted(new_cells):
            master, connections, source = new_cells[cell_name]
            x, y = position[cell_name]
            pins = " ".join("%s {%s}" % (pin, net_ref(reference)) for pin, reference in sorted(connections.items())
                            if reference[0] != "clock")
            out.write("    {%s %s %.3f %.3f {%s}}\n" % (tcl(def_name(cell_name)), master, x, y, pins))
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for name, pin, reference in rewires:
            out.write("    {%s %s {%s}}\n" % (tcl(def_name(name)), pin, net_ref(reference)))
        out.write("}\n")
        out.write("set eco_clocks {\n")
        for cell_name, (root, pin) in sorted(clock_roots.items()):
            out.write("    {%s %s %s}\n" % (tcl(def_name(cell_name)), tcl(def_name(root)), pin))
        out.write("}\n")

    masters = defaultdict(int)
    for master, connections, source in new_cells.values():
        masters[master] += 1
    reused = sum(1 for reference in mapped.values() if reference[0] == "old")
    say("%d cells to add (%d state elements), %d new nets, %d nets of the layout read again" %
        (len(new_cells), sum(1 for cell in new_cells if cell in new_registers), len(new_nets), reused))
    for name, pin, reference in rewires:
        say("endpoint %s/%s takes %s" % (name, pin, reference[1]))
    for master in sorted(masters):
        log.write("  %-28s %d\n" % (master, masters[master]))
    log.close()


if __name__ == "__main__":
    main()
