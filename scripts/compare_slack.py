#!/usr/bin/env python3
"""Slack under the project's SDCs against the hand-off SDCs."""

import sys

def rows(path, mode, corner):
    """Read the slack rows of one session, keyed by clock."""
    found = {}
    try:
        with open(path) as log:
            for line in log:
                words = line.split()
                if not words or words[0] != "slack":
                    continue
                if len(words) != 9 or words[1:3] != [mode, corner]:
                    sys.exit(f"compare: unexpected line in {path}: {line.strip()}")
                found[words[4]] = (words[3], words[5], words[6], words[7], words[8])
    except OSError as error:
        sys.exit(f"compare: {error}")
    if "all" not in found or len(found) < 2:
        sys.exit(f"compare: {path} has no row for a clock or for all paths")
    return found


def main():
    project_dir, handoff_dir, *views = sys.argv[1:]
    if not views:
        sys.exit("compare: no views given")
    differences = 0
    count_rows = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'clock':14} {'project (ps)':>13} {'hand-off (ps)':>13} "
          f"{'endpoints':>10} {'slack sum (ps)':>16}  result")
    for view in views:
        mode, corner = view.split("_")
        project = rows(f"{project_dir}/{view}_project.slack", mode, corner)
        handoff = rows(f"{handoff_dir}/{view}_handoff.slack", mode, corner)
        if sorted(project) != sorted(handoff):
            sys.exit(f"compare: {view} has rows for {sorted(project)} and {sorted(handoff)}")
        for clock in sorted(project, key=lambda name: (name == "all", name)):
            count_rows += 1
            check, worst, count, total, _ = project[clock]
            same = project[clock][:4] == handoff[clock][:4]
            differences += not same
            print(f"{mode:6} {corner:6} {check:6} {clock:14} {worst:>13} {handoff[clock][1]:>13} "
                  f"{count + ('' if same else '/' + handoff[clock][2]):>10} "
                  f"{total + ('' if same else '/' + handoff[clock][3]):>16}  {'same' if same else 'DIFFERENT'}")
    print(f"compare: {differences} differences in {count_rows} rows, to 0.001 ps")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
