#!/usr/bin/env python3
"""Prints the worst path of a timing report that holds one or more paths, each ending in a slack line."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py REPORT TITLE")
    report, title = sys.argv[1:]
    with open(report) as stream:
        text = stream.read()
    paths = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    worst = None
    for block in paths:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            sys.exit(f"WORST PATHS FAIL: a path of {report} has no slack line")
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, block[: match.end()])
    if worst is None:
        sys.exit(f"WORST PATHS FAIL: no path in {report}")
    print(f"{title}: worst of {len(paths)} paths in {report}")
    print()
    print(worst[1].rstrip())
    print()


if __name__ == "__main__":
    main()
