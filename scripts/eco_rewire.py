#!/usr/bin/env python3
"""Metal-only ECO by rewiring

Finds the smallest rewiring of the routed layout that gives every register
the function that it has in the resynthesized netlist. Both netlists are
simulated from the same random register states and inputs, once with
scan_en at 0 and once with it free. A net of the layout inside the cone of
a changed register may take, in place of its driver, a net that the layout
already has (or its complement through a spare inverter of the same domain)
when every register that the net reaches then matches the new netlist. The
cheapest set of such rewirings that covers every changed register is
written as a Tcl patch. Changes that need new registers or other gates are
reported and stop the script, because the spare cells must then be planned.

usage: eco_rewire.py ROUTED.def SYNTH.v CHAINS.txt PATCH.tcl REPORT.txt LIBERTY...
"""

import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import MASK, Design, compile_function, def_name, name_key  # noqa: E402

CONE_LIMIT = 4000


def read_chains(path):
    domain = {}
    current = None
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = fields[2]
            continue
        domain[name_key(fields[0])] = current
    return domain


def main():
    routed_def, synth_v, chains_txt, patch_tcl, report_txt = sys.argv[1:6]
    cells = eco_patch.read_liberty(sys.argv[6:])
    log = open(report_txt, "w")

    def say(text):
        print("eco-rewire: " + text)
        log.write(text + "\n")

    routed_instances, locations, routed_net_names, routed_ports, _ = eco_patch.read_def(routed_def)
    synth_instances, synth_inputs, synth_outputs = eco_patch.read_verilog(synth_v)
    routed_instances = {name: value for name, value in routed_instances.items() if value[0] in cells}
    say("routed layout: %d cells, %d nets; new netlist: %d cells" %
        (len(routed_instances), len(routed_net_names), len(synth_instances)))
    chain_domain = read_chains(chains_txt)

    # Simulate both netlists, with scan_en held at 0 and with it free
    routed = Design(routed_instances, cells, None)
    routed_free = Design(routed_instances, cells, None)
    synth = Design(synth_instances, cells, None)
    synth_free = Design(synth_instances, cells, None)
    generator = random.Random(1)
    states = {}

    def state(key):
        if key not in states:
            states[key] = generator.getrandbits(eco_patch.PATTERNS)
        return states[key]

    def cut_for(design, ports, scan_free):
        def cut(net):
            if net == "scan_en":
                return state("port scan_en") if scan_free else 0
            driver = design.driver.get(net)
            if driver is None:
                return state("port " + net) if net in ports else None
            name, pin = driver
            master = design.instances[name][0]
            if not cells[master]["sequential"] and cells[master]["pins"][pin][1] is not None:
                return None
            if pin == "QN":
                return MASK ^ state("state " + name)
            if pin == "Q":
                return state("state " + name)
            return state("pin %s/%s" % (name, pin))
        return cut

    runs = [(routed, synth, cut_for(routed, routed_ports, False), cut_for(synth, synth_inputs, False)),
            (routed_free, synth_free, cut_for(routed_free, routed_ports, True), cut_for(synth_free, synth_inputs, True))]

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

    # New registers need spare flops, which this script does not place
    new_registers = sorted(synth_registers - routed_registers)
    if new_registers:
        say("%d registers of the new netlist are not in the layout, for example %s" %
            (len(new_registers), new_registers[:5]))
        raise SystemExit(1)

    # Endpoints whose function changed, in either run
    changed = {}
    for (name, pin), net in sorted(synth_points.items()):
        routed_net = routed_points.get((name, pin))
        if routed_net is None:
            say("endpoint %s/%s is not in the layout" % (name, pin))
            raise SystemExit(1)
        for old, new, old_cut, new_cut in runs:
            if old.signature(routed_net, old_cut) != new.signature(net, new_cut):
                changed[(name, pin)] = routed_net
    for port in sorted(synth_outputs):
        for old, new, old_cut, new_cut in runs:
            if new.signature(port, new_cut) != old.signature(port, old_cut) and not port.startswith("scan_out"):
                say("output port %s changed, which a metal-only ECO cannot take here" % port)
                raise SystemExit(1)
    say("%d endpoints of the layout change their function" % len(changed))
    for name, pin in sorted(changed):
        log.write("  changed %s/%s\n" % (name, pin))
    if not changed:
        open(patch_tcl, "w").write("# Generated by scripts/eco_rewire.py: no change\nset eco_moves {}\nset eco_spares {}\n")
        return

    target = {}
    for key, routed_net in changed.items():
        target[key] = [new.signature(synth_points[key], new_cut) for old, new, old_cut, new_cut in runs]

    # Fan-in cone of the changed endpoints in the layout, through logic only
    def combinational_driver(design, net):
        driver = design.driver.get(net)
        if driver is None:
            return None
        master = design.instances[driver[0]][0]
        if cells[master]["sequential"] or master.startswith("fake"):
            return None
        return driver

    cone = set()
    pending = list(changed.values())
    while pending and len(cone) < CONE_LIMIT:
        net = pending.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = combinational_driver(routed, net)
        if driver is None:
            continue
        master, pins = routed.instances[driver[0]]
        for pin, pin_net in pins.items():
            if cells[master]["pins"].get(pin, ("input", None))[0] == "input":
                pending.append(pin_net)
    if pending:
        say("the cone of the changed endpoints has more than %d nets" % CONE_LIMIT)
        raise SystemExit(1)

    # Endpoints and logic that each cone net reaches
    def forward(net):
        nets = set()
        reached = set()
        pending = [net]
        while pending:
            top = pending.pop()
            if top in nets:
                continue
            nets.add(top)
            for load, pin in routed.loads.get(top, []):
                master, pins = routed.instances[load]
                if (load, pin) in routed_points:
                    reached.add((load, pin))
                if cells[master]["sequential"] or master.startswith("fake"):
                    continue
                for out_pin, out_net in pins.items():
                    if cells[master]["pins"].get(out_pin, ("input", None))[0] == "output":
                        pending.append(out_net)
        return nets, reached

    def evaluate(design, net, cut, override, inside, memo):
        if net in override:
            return override[net]
        if net not in inside:
            return design.signature(net, cut)
        if net in memo:
            return memo[net]
        driver = combinational_driver(design, net)
        if driver is None:
            return design.signature(net, cut)
        name, pin = driver
        master, pins = design.instances[name]
        inputs = {input_pin: evaluate(design, pins[input_pin], cut, override, inside, memo) if input_pin in pins else 0
                  for input_pin, (direction, _) in cells[master]["pins"].items() if direction == "input"}
        key = (master, pin)
        if key not in design.compiled:
            function = cells[master]["pins"][pin][1]
            code, constant = compile_function(function, inputs) if function else (None, None)
            design.compiled[key] = (compile(code, master, "eval") if code else None, constant)
        code, constant = design.compiled[key]
        if constant is not None:
            value = 0 if constant == "0" else MASK
        else:
            value = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
        memo[net] = value
        return value

    # Nets that the new cones read, found again in the layout by signature
    clock_nets = set()
    for name, (master, pins) in routed.instances.items():
        for pin, net in pins.items():
            if pin in ("CLK", "GCLK") or master.startswith("ICG"):
                clock_nets.add(net)
    synth_cone = set()
    pending = [synth_points[key] for key in changed]
    while pending:
        net = pending.pop()
        if net in synth_cone:
            continue
        synth_cone.add(net)
        driver = combinational_driver(synth, net)
        if driver is None:
            continue
        master, pins = synth.instances[driver[0]]
        for pin, pin_net in pins.items():
            if cells[master]["pins"].get(pin, ("input", None))[0] == "input":
                pending.append(pin_net)
    wanted = {}
    for net in synth_cone:
        key = tuple(new.signature(net, new_cut) for old, new, old_cut, new_cut in runs)
        if key in ((0, 0), (MASK, MASK)):
            continue
        wanted[key] = (net, False)
        wanted.setdefault(tuple(MASK ^ value for value in key), (net, True))
    pool = []
    for net in routed.driver:
        if net in clock_nets or net in routed_ports or net == "scan_en":
            continue
        if routed.instances[routed.driver[net][0]][0].startswith("TIE"):
            continue
        if routed.driver[net][0].startswith("spare_"):
            continue
        key = tuple(old.signature(net, old_cut) for old, new, old_cut, new_cut in runs)
        if key in wanted:
            source, complement = wanted[key]
            pool.append((net, complement, source))
    say("%d nets in the cone of the changed endpoints, %d nets of the layout match nets of the new cones" %
        (len(cone), len(pool)))

    # Try each cone net with each matching net in its place
    def centre(names):
        points = [locations[name] for name in names if name in locations]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def driver_place(net):
        driver = routed.driver.get(net)
        return locations.get(driver[0]) if driver else None

    solutions = []
    for net in sorted(cone):
        inside, reached = forward(net)
        fixes = reached & set(changed)
        if not fixes:
            continue
        loads = routed.loads.get(net, [])
        if not loads:
            continue
        for candidate, complement, source in pool:
            if candidate == net or candidate in inside:
                continue
            good = True
            for index, (old, new, old_cut, new_cut) in enumerate(runs):
                value = old.signature(candidate, old_cut)
                if complement:
                    value ^= MASK
                memo = {}
                for key in reached:
                    result = evaluate(old, routed_points[key], old_cut, {net: value}, inside, memo)
                    wanted_value = target[key][index] if key in changed else \
                        old.signature(routed_points[key], old_cut)
                    if result != wanted_value:
                        good = False
                        break
                if not good:
                    break
            if not good:
                continue
            here = centre([load for load, _ in loads])
            there = driver_place(candidate)
            distance = abs(here[0] - there[0]) + abs(here[1] - there[1]) if here and there else 0.0
            cost = len(loads) + (2 if complement else 0)
            solutions.append((cost, distance, net, candidate, complement, source, frozenset(fixes)))
    say("%d single rewirings make their endpoints match" % len(solutions))

    # Cover every changed endpoint, cheapest first
    chosen = []
    left = set(changed)
    while left:
        useful = [solution for solution in solutions if solution[6] & left]
        if not useful:
            say("%d changed endpoints have no rewiring, for example %s; their logic needs spare gates" %
                (len(left), sorted(left)[:5]))
            raise SystemExit(1)
        best = min(useful, key=lambda s: (s[0] / len(s[6] & left), s[1], s[2], s[3]))
        chosen.append(best)
        left -= best[6]

    # Domain of each rewiring, from the chains of the registers that it fixes
    spares = defaultdict(list)
    for name, (master, _) in routed.instances.items():
        match = re.match(r"spare_([a-z]+)_(\d+)_inv_\d+$", name)
        if match and "Y" not in routed.instances[name][1]:
            spares[match.group(1)].append(name)
    used_spares = set()
    moves = []
    spare_uses = []
    for cost, distance, net, candidate, complement, source, fixes in chosen:
        loads = routed.loads[net]
        source_net = candidate
        if complement:
            domains = {chain_domain.get(name) for name, _ in fixes} - {None}
            if len(domains) != 1:
                say("rewiring of %s fixes registers of domains %s" % (net, sorted(domains)))
                raise SystemExit(1)
            domain = domains.pop()
            here = centre([load for load, _ in loads])
            free = [name for name in spares[domain] if name not in used_spares]
            if not free:
                say("no spare inverter left in domain %s" % domain)
                raise SystemExit(1)
            spare = min(free, key=lambda name: abs(locations[name][0] - here[0]) + abs(locations[name][1] - here[1]))
            used_spares.add(spare)
            source_net = "eco2_%s_n" % re.sub(r"[^A-Za-z0-9_]", "_", spare)
            spare_uses.append((spare, candidate, source_net))
        for load, pin in loads:
            moves.append((load, pin, net, source_net))
        say("net %s (driver %s, %d loads) takes %s%s, the new netlist's %s; %d changed endpoints, %.1f um" %
            (net, routed.driver[net][0], len(loads), "the complement of " if complement else "", candidate,
             source, len(fixes), distance))

    def tcl(text):
        return "{" + text + "}"

    def net_name(net):
        return routed_net_names.get(net, net)

    with open(patch_tcl, "w") as out:
        out.write("# Generated by scripts/eco_rewire.py from %s and %s\n" % (routed_def, synth_v))
        out.write("set eco_moves {\n")
        for load, pin, old, new in moves:
            out.write("    {%s %s %s %s}\n" % (tcl(def_name(load)), pin, tcl(net_name(old)), tcl(net_name(new))))
        out.write("}\n")
        out.write("set eco_spares {\n")
        for spare, input_net, output_net in spare_uses:
            out.write("    {%s A %s Y %s}\n" % (tcl(spare), tcl(net_name(input_net)), tcl(output_net)))
        out.write("}\n")
    say("%d rewirings, %d pins moved, %d spare inverters used" % (len(chosen), len(moves), len(spare_uses)))
    log.close()


if __name__ == "__main__":
    main()
