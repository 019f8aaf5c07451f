#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_CLASSES = ["root", "trunk", "balance", "gate", "leaf"]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def open_file(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# INPUTS

def read_instances(path):
    instances = {}
    with open_file(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected: {line[:80]}")
        try:
            figures = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: not a number: {line[:80]}")
        if abs(sum(figures[:3]) - figures[3]) > 1e-9 * max(1.0, abs(figures[3])) + 1e-15:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total")
        if fields[0] in instances:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], *figures)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_groups(path, instances):
    # Tool messages in the log are kept out of the groups, with the lines
    # indented below them.
    groups = {"sequential": set(), "clock": set()}
    clocks = []
    in_message = False
    with open_file(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            fields = line.split()
            if re.match(r"\[(WARNING|INFO) ", line):
                in_message = True
            elif in_message and line.startswith(" "):
                pass
            elif len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                in_message = False
                if fields[2] not in instances:
                    fail(f"{path}:{number}: {fields[2]} is not in the instance table")
                groups[fields[1]].add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                in_message = False
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
            elif line == "SCRIPT FINISHED":
                in_message = False
            else:
                fail(f"{path}:{number}: cannot parse: {line[:80]}")
    if not groups["sequential"] or not clocks:
        fail(f"{path}: no sequential group or no clock")
    return groups, clocks


def read_tree(path, instances):
    tree = {}
    with open_file(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t")[:4] != ["instance", "master", "class", "depth"]:
        fail(f"{path}:1: header is not instance master class depth")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in TREE_CLASSES or not fields[3].isdigit():
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        name, master, level = fields[0], fields[1], fields[2]
        if name not in instances:
            fail(f"{path}:{number}: {name} is not in the instance table")
        if instances[name][0] != master:
            fail(f"{path}:{number}: {name} is {instances[name][0]} in the instance table, not {master}")
        tree[name] = (master, level, int(fields[3]), fields[4])
    if not tree:
        fail(f"{path}: no clock tree cell")
    return tree


def read_power(path):
    with open_file(path) as stream:
        try:
            figures = json.load(stream)["figures"]
            return float(figures["power_mw"])
        except (ValueError, KeyError, TypeError):
            fail(f"{path}: no figures.power_mw")


# UNITS
# A name without hierarchy is grouped by what the cell is. Synthesis names
# the cells that it makes itself _N_, and these carry no unit.

def unit_of(name, cell, sequential, partitions):
    if cell in partitions:
        return name
    if "." in name:
        return name.split(".")[0]
    if cell.startswith("RM_"):
        return "top macros"
    if name in sequential:
        return "top registers"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "repair buffers"
    if re.fullmatch(r"_\d+_", name):
        return "unnamed logic"
    return "other cells"


# TABLES

def table(title, head, rows):
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(head[i]).ljust(widths[i]) for i in range(len(head))).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(head))).rstrip())
    text.append(rule)
    return f"{title}\n\n" + "\n".join(text) + "\n"


def milliwatts(value):
    return f"{value:.3f}"


def short_master(master):
    return master.replace("sg13g2_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--report", help="report.json whose power_mw the total must match")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened partition's cell and the report.json that gives its power")
    parser.add_argument("--run", default="", help="run name for the table titles")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    groups, clocks = read_groups(args.groups, instances)
    tree = read_tree(args.tree, instances)
    partitions = {}
    for entry in args.partition:
        if "=" not in entry:
            fail(f"--partition {entry}: CELL=REPORT expected")
        cell, path = entry.split("=", 1)
        partitions[cell] = read_power(path)

    # GROUPS
    # Sign-off counts a macro first, then a register, then a cell that drives
    # a clock. A partition counts with its own sign-off power.
    totals = collections.Counter()
    units = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        power = 1e3 * total
        if cell in partitions:
            if total != 0.0:
                fail(f"{name} ({cell}) has power of its own in the instance table")
            power = partitions[cell]
            group = "macro"
        elif cell.startswith("RM_"):
            group = "macro"
        elif name in groups["sequential"]:
            group = "sequential"
        elif name in groups["clock"]:
            group = "clock"
        else:
            group = "combinational"
        totals[group] += power
        totals["power"] += power
        totals["internal"] += 1e3 * internal
        totals["switching"] += 1e3 * switching
        totals["leakage"] += 1e3 * leakage
        unit = "clock network" if name in tree else unit_of(name, cell, groups["sequential"], partitions)
        units[unit][0] += 1
        units[unit][1] += power

    tree_only = set(tree) - groups["clock"]
    group_only = groups["clock"] - set(tree)

    # CLOCK NETWORK
    masters = collections.defaultdict(lambda: [0, 0.0])
    levels = collections.defaultdict(lambda: [collections.Counter(), 0.0])
    tree_clocks = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, level, depth, clock) in tree.items():
        power = 1e3 * instances[name][4]
        masters[master][0] += 1
        masters[master][1] += power
        levels[level][0][master] += 1
        levels[level][1] += power
        tree_clocks[clock][0] += 1
        tree_clocks[clock][1] += power
    tree_power = sum(power for count, power in masters.values())

    # OUTPUT
    run = f" ({args.run})" if args.run else ""
    total = totals["power"]
    summary_rows = [[label, milliwatts(totals[key]), f"{100 * totals[key] / total:.1f}"]
                    for label, key in [("clock", "clock"), ("sequential", "sequential"),
                                       ("combinational", "combinational"), ("macro", "macro")]]
    summary_rows.append(["total", milliwatts(total), "100.0"])
    own = totals["internal"] + totals["switching"] + totals["leakage"]
    kind_rows = [[label, milliwatts(totals[key]), f"{100 * totals[key] / own:.1f}"]
                 for label, key in [("internal", "internal"), ("switching", "switching"), ("leakage", "leakage")]]
    kind_rows.append(["own cells", milliwatts(own), "100.0"])
    unit_rows = [[unit, count, milliwatts(power), f"{100 * power / total:.1f}"]
                 for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])]
    master_rows = [[short_master(master), count, milliwatts(power), f"{1e3 * power / count:.2f}"]
                   for master, (count, power) in sorted(masters.items(), key=lambda item: -item[1][1])]
    master_rows.append(["all", sum(count for count, power in masters.values()), milliwatts(tree_power), ""])
    level_rows = []
    for level in TREE_CLASSES:
        if level not in levels:
            continue
        counter, power = levels[level]
        cells = ", ".join(f"{short_master(master)} x{count}" for master, count in sorted(counter.items()))
        level_rows.append([level, sum(counter.values()), cells, milliwatts(power),
                           f"{100 * power / tree_power:.1f}"])

    clock_rows = [[clock, count, milliwatts(power), f"{100 * power / tree_power:.1f}"]
                  for clock, (count, power) in sorted(tree_clocks.items())]

    text = "\n".join([
        table(f"Power by group{run}", ["group", "mW", "%"], summary_rows),
        table(f"Power by kind, cells of this level only{run}", ["kind", "mW", "%"], kind_rows),
        table(f"Power by unit{run}", ["unit", "cells", "mW", "%"], unit_rows),
        table(f"Clock network by master{run}", ["master", "cells", "mW", "uW each"], master_rows),
        table(f"Clock network by tree level{run}", ["level", "cells", "masters", "mW", "% of tree"], level_rows),
        table(f"Clock network by clock{run}", ["clock", "cells", "mW", "% of tree"], clock_rows),
    ])
    print(text)
    for name, period, registers in clocks:
        print(f"clock {name}: {period * 1e9:.3f} ns, {registers} registers")
    print(f"clock tree cells {len(tree)}, clock group cells {len(groups['clock'])}, "
          f"in the tree only {len(tree_only)}, in the group only {len(group_only)}")
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(text)

    if args.report:
        reference = read_power(args.report)
        error = abs(total - reference) / reference
        verdict = "PASS" if error <= 0.001 else "FAIL"
        print(f"{verdict} total {total:.4f} mW against {reference:.4f} mW in {args.report} "
              f"({100 * error:.4f}%, limit 0.1%)")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
