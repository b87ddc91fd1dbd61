#!/usr/bin/env python3
"""Design description of release 3.0, the 1 GHz speed grade

fast_design.py PATCHED_DESIGN.json OUT.json
    writes release 2.1's design description with the mesh clocks at the
    speed grade's periods (clk_mesh 1.0 ns, clk_mesh_half 2.0 ns) and the
    speed grade's constraints; every other entry stays as it is, so the
    bench runs the same tests, with +period_ns=1.0 added by the sign-off
"""

import json
import sys

PERIODS = {"clk_mesh": 1.0, "clk_mesh_half": 2.0}
SDC = ["constraints/fast/ioc_full.sdc"]


def main():
    source, out = sys.argv[1:3]
    design = json.load(open(source))
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in PERIODS:
            clock["period_ns"] = PERIODS[clock["port"]]
            clock["target_ns"] = PERIODS[clock["port"]]
            seen.add(clock["port"])
    if seen != set(PERIODS):
        raise SystemExit("fast-design: clocks %s not found in %s" % (sorted(set(PERIODS) - seen), source))
    if design["clocks"][0]["port"] != "clk_mesh":
        raise SystemExit("fast-design: the first clock, whose period the bench takes, is not clk_mesh")
    design["flow"]["sdc"] = SDC
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
