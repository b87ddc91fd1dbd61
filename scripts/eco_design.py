#!/usr/bin/env python3
"""Design description of the patched copy

eco_design.py PATCHED_DESIGN.json COPY_DIR OUT.json
    writes the design with its RTL, model and bench files in the copy
eco_design.py --bench | --dut | --runs DESIGN.json
    prints the bench files, the RTL files or the run names, for make
"""

import json
import sys


def in_copy(path, copy):
    return path if path.startswith(("doc/", "constraints/", "flow/", "rtl/macros/")) else "%s/%s" % (copy, path)


def main():
    if sys.argv[1].startswith("--"):
        design = json.load(open(sys.argv[2]))
        if sys.argv[1] == "--bench":
            print(" ".join(design["bench"]["files"]))
        elif sys.argv[1] == "--dut":
            print(" ".join(design["files"]))
        elif sys.argv[1] == "--runs":
            print(" ".join(argument.lstrip("+").replace(" +", ",") for argument in design["bench"]["plusargs"]))
        else:
            raise SystemExit("eco-design: unknown option %s" % sys.argv[1])
        return

    source, copy, out = sys.argv[1:4]
    design = json.load(open(source))
    design["files"] = [in_copy(path, copy) for path in design["files"]]
    design["bench"]["files"] = [in_copy(path, copy) for path in design["bench"]["files"]]
    design["model"] = in_copy(design["model"], copy)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
