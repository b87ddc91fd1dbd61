#!/usr/bin/env python3
"""Faulty copies of hand-off views, for the checks' own tests."""

import sys


def drop_port_budget(source, target, command):
    """Copy an SDC without the first -min port delay of the given command."""
    with open(source) as sdc:
        lines = sdc.readlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == command and "-min" in words:
            print(f"fault: {target} lacks line {number + 1} of {source}: {line.strip()}")
            del lines[number]
            break
    else:
        sys.exit(f"fault: {source} has no -min {command}")
    with open(target, "w") as sdc:
        sdc.writelines(lines)


def drop_arc(source, target, timing_type):
    """Copy a Liberty file without the first timing group of the given type."""
    with open(source) as liberty:
        lines = liberty.readlines()
    found = next((number for number, line in enumerate(lines)
                  if line.split() == ["timing_type", ":", f"{timing_type};"]), None)
    if found is None:
        sys.exit(f"fault: {source} has no {timing_type} arc")
    start = found
    while not lines[start].strip().startswith("timing()"):
        start -= 1
    depth = 0
    end = start
    while True:
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
        end += 1
    related = lines[start + 1].strip()
    print(f"fault: {target} lacks the {timing_type} arc at lines {start + 1} to {end + 1} of {source} ({related})")
    with open(target, "w") as liberty:
        liberty.writelines(lines[:start] + lines[end + 1:])


if __name__ == "__main__":
    kind = sys.argv[1]
    if kind == "sdc":
        drop_port_budget(*sys.argv[2:5])
    elif kind == "liberty":
        drop_arc(*sys.argv[2:5])
    else:
        sys.exit(f"fault: unknown kind {kind}")
