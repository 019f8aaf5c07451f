#!/usr/bin/env python3
import argparse
import os
import re
import sys

PERIOD = 7.5
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
CLOCK_OCV = 0.05
LATE = 1.05
EARLY = 0.95

# Operating point at the SRAM and its registers
CLOCK_SLEW = 0.1               # leaf of the tree, SRAM clock pins and registers alike
INPUT_SLEW = 0.1               # at the SRAM inputs
# Read-data net: nominal, the pins' max_capacitance, and a long route that
# reaches its register at 0.4 ns (None takes the SRAM's own output slew).
READ_CASES = ((0.010, None), (0.064, None), (0.064, 0.40))
LAUNCH_LOAD = 0.010            # a register driving one SRAM input
LAUNCH_PATH = 1.0              # register to SRAM input, clock-to-output included
READ_REGISTER = "sg13g2_dfrbp_1"
LAUNCH_REGISTERS = ("sg13g2_dfrbp_1", "sg13g2_dfrbpq_1", "sg13g2_sdfrbp_1", "sg13g2_sdfrbpq_1")

# Clock buffers, each at the load of a full leaf or trunk stage
CLOCK_BUFFERS = (("sg13g2_buf_4", 0.02), ("sg13g2_buf_8", 0.04), ("sg13g2_buf_16", 0.08))

# Mean register insertion from the level's clk pin at slow and fast (run so05)
TREES = {"ppm_channel": (1.234, 0.548), "cygnus_ppm": (2.521, 1.085)}

# Chosen offset at slow, per macro type
MACROS = (
    ("RM_IHPSG13_2P_512x32_c2_bm_bist", "ppm_channel", 0.50),
    ("RM_IHPSG13_1P_256x32_c2_bm_bist", "ppm_channel", 0.80),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "cygnus_ppm", 0.30),
)

INPUT_GROUPS = (
    ("data", ("DIN",)),
    ("bit mask", ("BM",)),
    ("address", ("ADDR",)),
    ("enables", ("WEN", "REN", "MEN")),
)

SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


class LibertyError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def tokens(text):
    depth = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "\n":
            if depth == 0:
                yield token
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise LibertyError(f"{path} cannot be read ({error.strerror})")
    stream = list(tokens(text))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            position += 1
            continue
        name = token
        position += 1
        following = stream[position] if position < len(stream) else ";"
        if following == ":":
            position += 1
            value = []
            while position < len(stream) and stream[position] not in (";", "\n", "}"):
                value.append(unquote(stream[position]))
                position += 1
            stack[-1].attributes[name] = " ".join(value)
        elif following == "(":
            position += 1
            args = []
            while stream[position] != ")":
                if stream[position] not in (",", "\n"):
                    args.append(unquote(stream[position]))
                position += 1
            position += 1
            while position < len(stream) and stream[position] == "\n":
                position += 1
            if position < len(stream) and stream[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise LibertyError(f"{path}: unexpected '{following}' after '{name}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    library = root.find("library")
    if not library:
        raise LibertyError(f"{path}: no library group")
    return library[0]


# TABLES
def numbers(args):
    return [float(value) for text in args for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        index = {}
        if template is not None:
            for number in (1, 2):
                if f"variable_{number}" in template.attributes:
                    self.variables.append(template.attributes[f"variable_{number}"])
                if f"index_{number}" in template.complex:
                    index[number] = numbers(template.complex[f"index_{number}"][0])
        for number in (1, 2):
            if f"index_{number}" in group.complex:
                index[number] = numbers(group.complex[f"index_{number}"][0])
        if "values" not in group.complex:
            raise LibertyError(f"{where}: table {group.kind} has no values")
        rows = [numbers([row]) for row in group.complex["values"][0]]
        self.axes = [index[number] for number in sorted(index)]
        if len(self.axes) != len(self.variables):
            raise LibertyError(f"{where}: table {group.kind} does not match its template")
        if len(self.axes) == 1:
            rows = [[value] for row in rows for value in row]
            self.axes.append([0.0])
        if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
            raise LibertyError(f"{where}: table {group.kind} is not {len(self.axes[0])} x {len(self.axes[1])}")
        self.rows = rows
        self.where = where

    def at(self, **point):
        keys = [point[variable] for variable in self.variables]
        if len(keys) == 1:
            keys.append(0.0)
        (row_low, row_high, row_part), (col_low, col_high, col_part) = (
            bracket(axis, key) for axis, key in zip(self.axes, keys))
        low = self.rows[row_low][col_low] * (1 - col_part) + self.rows[row_low][col_high] * col_part
        high = self.rows[row_high][col_low] * (1 - col_part) + self.rows[row_high][col_high] * col_part
        return low * (1 - row_part) + high * row_part


def bracket(axis, key):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < key:
        upper += 1
    part = (key - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return upper - 1, upper, part


class Library:
    def __init__(self, path):
        self.path = path
        self.group = parse(path)
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in self.group.find(kind):
                self.templates[template.args[0]] = template

    def cell(self, name):
        cells = self.group.find("cell", name)
        if not cells:
            raise LibertyError(f"{self.path}: no cell {name}")
        return cells[0]

    def arcs(self, cell, pin, timing_type, related):
        """Every timing group of a pin or bus, with the tables named in it."""
        owners = cell.find("pin", pin) + cell.find("bus", pin)
        if not owners:
            raise LibertyError(f"{self.path}: {cell.args[0]} has no pin {pin}")
        found = [timing for owner in owners for timing in [*owner.find("timing"), *owner.walk("timing")]
                 if timing.attributes.get("timing_type") == timing_type
                 and timing.attributes.get("related_pin") == related]
        if not found:
            raise LibertyError(f"{self.path}: {cell.args[0]}/{pin} has no {timing_type} arc from {related}")
        return found

    def worst(self, cell, pin, timing_type, related, kinds, pick, **point):
        values = []
        for timing in self.arcs(cell, pin, timing_type, related):
            for kind in kinds:
                for table in timing.find(kind):
                    values.append(Table(table, self.templates, f"{self.path} {cell.args[0]}/{pin}").at(**point))
        if not values:
            raise LibertyError(f"{self.path}: {cell.args[0]}/{pin} {timing_type} has no {' or '.join(kinds)} table")
        return pick(values)


# FIGURES
def sram_path(root, macro, corner):
    return os.path.join(root, "sg13g2_sram", "lib", f"{macro}_{SRAM_CORNERS[corner]}.lib")


def cell_path(root, corner):
    return os.path.join(root, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib")


def ports(cell):
    names = {group.args[0] for group in cell.groups if group.kind in ("pin", "bus") and group.args}
    found = sorted(port for port in "AB" if f"{port}_CLK" in names)
    if not found:
        raise LibertyError(f"{cell.args[0]} has no A_CLK or B_CLK pin")
    return found


def register_figures(library):
    clock = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": LAUNCH_LOAD}
    launch = min(library.worst(library.cell(name), "Q", "rising_edge", "CLK", ("cell_rise", "cell_fall"), min,
                               **clock) for name in LAUNCH_REGISTERS)
    return launch


def read_setup(library, slew):
    point = {"constrained_pin_transition": slew, "related_pin_transition": CLOCK_SLEW}
    return library.worst(library.cell(READ_REGISTER), "D", "setup_rising", "CLK",
                         ("rise_constraint", "fall_constraint"), max, **point)


def buffer_delay(library, name, load):
    point = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": load}
    delays = [library.worst(library.cell(name), "X", "combinational", "A", (kind,), max, **point)
              for kind in ("cell_rise", "cell_fall")]
    return sum(delays) / 2


def sram_figures(library, macro):
    cell = library.cell(macro)
    figures = {}
    read = []
    for port in ports(cell):
        for load, register_slew in READ_CASES:
            point = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": load}
            delay = library.worst(cell, f"{port}_DOUT", "rising_edge", f"{port}_CLK", ("cell_rise", "cell_fall"),
                                  max, **point)
            slew = library.worst(cell, f"{port}_DOUT", "rising_edge", f"{port}_CLK",
                                 ("rise_transition", "fall_transition"), max, total_output_net_capacitance=load)
            read.append((load, delay, slew if register_slew is None else register_slew))
    count = len(READ_CASES)
    figures["read"] = [max(read[case::count], key=lambda entry: entry[1]) for case in range(count)]
    point = {"related_pin_transition": CLOCK_SLEW, "constrained_pin_transition": INPUT_SLEW}
    for label, pins in INPUT_GROUPS:
        for check, pick in (("setup_rising", "setup"), ("hold_rising", "hold")):
            figures[(label, pick)] = max(
                library.worst(cell, f"{port}_{pin}", check, f"{port}_CLK", ("rise_constraint", "fall_constraint"),
                              max, **point)
                for port in ports(cell) for pin in pins)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="defaults to $PDK_ROOT")
    parser.add_argument("--slow", default="slow_1p08V_125C", help="slow corner of the SRAM and cell views")
    parser.add_argument("--fast", default="fast_1p32V_m55C", help="fast corner of the SRAM views")
    parser.add_argument("--fast-cells", default="fast_1p32V_m40C", help="fast corner of the cell views")
    args = parser.parse_args()
    if not args.pdk_root:
        print("sram_timing: PDK_ROOT is not set", file=sys.stderr)
        return 1
    SRAM_CORNERS.update(slow=args.slow, fast=args.fast)
    CELL_CORNERS.update(slow=args.slow, fast=args.fast_cells)
    root = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")

    try:
        cells = {corner: Library(cell_path(root, corner)) for corner in ("slow", "fast")}
        launch = {corner: register_figures(cells[corner]) for corner in cells}
        buffers = [(name, buffer_delay(cells["slow"], name, load), buffer_delay(cells["fast"], name, load))
                   for name, load in CLOCK_BUFFERS]
        srams = {}
        for macro, _, _ in MACROS:
            srams[macro] = {corner: sram_figures(Library(sram_path(root, macro, corner)), macro)
                            for corner in ("slow", "fast")}
        setups = {macro: [read_setup(cells["slow"], slew) for _, _, slew in srams[macro]["slow"]["read"]]
                  for macro in srams}
    except LibertyError as error:
        print(f"sram_timing: {error}", file=sys.stderr)
        return 1

    # CLOCK TREE SCALING
    print(f"Clock buffers at {CLOCK_SLEW} ns input slew, slow {args.slow}, fast {args.fast_cells}")
    print(f"  {'buffer':<16}{'load pF':>8}{'slow ns':>9}{'fast ns':>9}{'ratio':>7}")
    for (name, slow, fast), (_, load) in zip(buffers, CLOCK_BUFFERS):
        print(f"  {name:<16}{load:>8.3f}{slow:>9.3f}{fast:>9.3f}{fast / slow:>7.3f}")
    buffer_ratio = min(fast / slow for _, slow, fast in buffers)
    ratios = {}
    for level, (slow, fast) in TREES.items():
        ratios[level] = min(buffer_ratio, fast / slow)
        print(f"  {level} tree {slow:.3f} / {fast:.3f} ns, ratio {fast / slow:.3f}; "
              f"E at fast taken as {ratios[level]:.3f} x E at slow")
    print(f"Register launch (fastest of {', '.join(LAUNCH_REGISTERS)}), {LAUNCH_LOAD} pF: "
          f"{launch['slow']:.3f} ns slow, {launch['fast']:.3f} ns fast, early derate {EARLY} applied in hold")
    print()

    status = 0
    for macro, level, chosen in MACROS:
        slow = srams[macro]["slow"]
        fast = srams[macro]["fast"]
        ratio = ratios[level]
        print(f"{macro} ({level})")

        # READ PATH
        print(f"  read path at slow, clock slew {CLOCK_SLEW} ns")
        print(f"    {'load pF':>8}{'D slew':>8}{'clk-to-out':>11}{'derated':>9}{'reg setup':>10}{'need':>8}"
              f"{'min E':>8}")
        minimum = 0.0
        for (load, delay, slew), setup in zip(slow["read"], setups[macro]):
            need = delay * LATE + setup + SETUP_UNCERTAINTY + CLOCK_OCV
            minimum = max(minimum, need - PERIOD)
            print(f"    {load:>8.3f}{slew:>8.3f}{delay:>11.3f}{delay * LATE:>9.3f}{setup:>10.3f}{need:>8.3f}"
                  f"{need - PERIOD:>8.3f}")

        # INPUTS
        print(f"  inputs, clock and input slew {CLOCK_SLEW} / {INPUT_SLEW} ns")
        print(f"    {'group':<10}{'setup':>7}{'max E':>7}{'hold slow':>10}{'hold fast':>10}"
              f"{'pad slow':>9}{'pad fast':>9}{'pad at E':>16}")
        maximum = None
        unpadded = 0.0
        for label, _ in INPUT_GROUPS:
            setup = slow[(label, "setup")]
            limit = PERIOD - SETUP_UNCERTAINTY - CLOCK_OCV - setup - LAUNCH_PATH * LATE
            maximum = limit if maximum is None else min(maximum, limit)
            pads = {}
            for corner, figures in (("slow", slow), ("fast", fast)):
                pads[corner] = figures[(label, "hold")] + HOLD_UNCERTAINTY - launch[corner] * EARLY
            unpadded = max(unpadded, pads["slow"], pads["fast"] / ratio)
            left_slow = max(0.0, pads["slow"] - chosen)
            left_fast = max(0.0, pads["fast"] - chosen * ratio)
            print(f"    {label:<10}{setup:>7.3f}{limit:>7.2f}{slow[(label, 'hold')]:>10.3f}"
                  f"{fast[(label, 'hold')]:>10.3f}{pads['slow']:>9.3f}{pads['fast']:>9.3f}"
                  f"{left_slow:>8.3f}/{left_fast:.3f}")

        # WINDOW
        inside = minimum <= chosen <= maximum
        print(f"  E window at slow: {minimum:.3f} to {maximum:.2f} ns (read, {LAUNCH_PATH} ns input path); "
              f"no input padding from {unpadded:.3f} ns")
        print(f"  E chosen {chosen:.2f} ns slow, {chosen * ratio:.3f} ns fast: {'inside' if inside else 'OUTSIDE'}")
        print()
        if not inside:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
