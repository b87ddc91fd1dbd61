#!/usr/bin/env python3
"""Port budgets of the hand-off SDCs, by interface."""

import re
import sys
from collections import defaultdict

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{[^}]*\}\])? \[get_ports \{(\S+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+) ")


def interface(port):
    for prefix, name in (("mesh_", "mesh"), ("io_", "controller"), ("reg_", "register"), ("scan_", "scan")):
        if port.startswith(prefix):
            return name
    return "other"


def main():
    print(f"{'mode':6} {'interface':11} {'direction':9} {'ports':>5} {'clock':14} {'period':>7} {'max (ps)':>9} "
          f"{'min (ps)':>9} {'share':>6}")
    for path in sys.argv[1:]:
        mode = re.search(r"ioc_(\w+)\.sdc$", path).group(1)
        periods = {}
        budgets = defaultdict(dict)
        with open(path) as sdc:
            for line in sdc:
                line = line.strip()
                if match := PERIOD.match(line):
                    periods[match.group(1)] = float(match.group(2))
                elif line.startswith(("set_input_delay", "set_output_delay")):
                    match = DELAY.match(line)
                    if not match:
                        sys.exit(f"budgets: unparsed line in {path}: {line}")
                    command, value, clock, side, port = match.groups()
                    key = (command, port)
                    budgets[key][side] = (clock, float(value))
        if not budgets:
            sys.exit(f"budgets: no port delay in {path}")

        # Group ports whose clock and budgets agree
        groups = defaultdict(list)
        for (command, port), sides in budgets.items():
            if set(sides) != {"min", "max"} or sides["min"][0] != sides["max"][0]:
                sys.exit(f"budgets: {port} in {path} lacks a -min or -max delay, or has two clocks")
            direction = "input" if command == "set_input_delay" else "output"
            clock = sides["max"][0]
            groups[(interface(port), direction, clock, sides["max"][1], sides["min"][1])].append(port)
        for (name, direction, clock, high, low), ports in sorted(groups.items()):
            period = periods[clock]
            print(f"{mode:6} {name:11} {direction:9} {len(ports):5d} {clock:14} {period:7.0f} {high:9.1f} {low:9.1f} "
                  f"{high / period:6.2f}")


if __name__ == "__main__":
    main()
