#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import sys

from sram_timing import LibertyError, numbers, parse as parse_liberty

CELL_LIBRARY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBRARY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"

CONE_DEPTH = 40         # logic levels read behind a register's D, buffers and inverters not counted
EXHAUSTIVE_LEAVES = 12
PROOF_LEAVES = 16       # side inputs of the paths from an enable to D that are tried exhaustively
BLOCK_PATTERNS = 512
BIASES = (0, 1, -1, 2, -2, 4, -4, 7, -7)   # k draws ORed (k > 0) or ANDed (k < 0): a one with odds 1 - 2^-k or 2^-k
TOGGLE_MARGIN = 0.002   # Q toggles per cycle above the duty that reject an enable
WORTH_FLOPS = 8
WORTH_DUTY = 0.5
IDLE_LIMIT = 0.01       # share of time an SRAM enable may be high without a transfer


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"{path} cannot be read ({error.strerror})")


# BOOLEAN FUNCTIONS
# Values are Python integers holding one pattern per bit. A one is -1, so that
# inversion with ~ keeps every bit and a mask is applied only when comparing.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")


def function_source(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    if not tokens:
        raise InputError(f"{where}: empty function")
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise InputError(f"{where}: unbalanced parentheses in '{text}'")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "-1"
        if token[0].isalpha() or token[0] == "_":
            if token not in names:
                names.append(token)
            return token
        raise InputError(f"{where}: unexpected '{token}' in '{text}'")

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def both():
        value = unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {unary()})"
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = differ()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {differ()})"
        return value

    source = either()
    if position != len(tokens):
        raise InputError(f"{where}: cannot read the function '{text}'")
    return source, names


def compile_function(text, where, pins=None):
    source, names = function_source(text, where)
    arguments = pins if pins is not None else names
    missing = [name for name in names if name not in arguments]
    if missing:
        raise InputError(f"{where}: the function '{text}' names unknown pins {missing}")
    return eval(f"lambda {', '.join(arguments)}: {source}"), arguments


# CELL MODELS
class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.kind = "other"
        self.clock = None
        self.data = None
        self.state_outputs = []
        self.gate_output = None
        self.follows = None     # "buffer" or "inverter" for a one-input cell


def build_models(library, where):
    models = {}
    for cell in library.find("cell"):
        model = CellModel(cell.args[0])
        pins = {pin.args[0]: pin for pin in cell.find("pin")}
        model.inputs = [name for name, pin in pins.items() if pin.attributes.get("direction") == "input"]
        flops = cell.find("ff")
        if "clock_gating_integrated_cell" in cell.attributes:
            model.kind = "gate"
            for name, pin in pins.items():
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    model.clock = name
                if pin.attributes.get("clock_gate_out_pin") == "true":
                    model.gate_output = name
        elif flops:
            model.kind = "flop"
            model.clock = flops[0].attributes.get("clocked_on")
            tests = [group for test in cell.find("test_cell") for group in test.find("ff")]
            data = (tests[0] if tests else flops[0]).attributes.get("next_state", "")
            model.data = data if data in model.inputs else None
            states = flops[0].args
            model.state_outputs = [name for name, pin in pins.items()
                                   if pin.attributes.get("direction") == "output"
                                   and pin.attributes.get("function") in states]
        elif cell.find("latch") or cell.find("statetable"):
            model.kind = "other"
        else:
            for name, pin in pins.items():
                if pin.attributes.get("direction") == "output" and "function" in pin.attributes:
                    model.functions[name] = compile_function(pin.attributes["function"],
                                                             f"{where} {model.name}.{name}", model.inputs)
            if model.functions:
                model.kind = "logic"
            if len(model.inputs) == 1 and len(model.functions) == 1:
                function, _ = next(iter(model.functions.values()))
                table = (function(0) & 1, function(-1) & 1)
                model.follows = {(0, 1): "buffer", (1, 0): "inverter"}.get(table)
        models[model.name] = model
    return models


# NETLIST
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.widths = {}
        self.instances = {}     # name -> (cell, {pin: net})


def netlist_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    line = 1
    for match in re.finditer(r"\S+", text):
        word_start = match.start()
        line += text.count("\n", position, word_start)
        position = word_start
        word = match.group(0)
        inner = 0
        while inner < len(word):
            found = NETLIST_TOKEN.match(word, inner)
            if not found:
                raise InputError(f"{path}:{line}: cannot read '{word}'")
            tokens.append((found.group(0), line))
            inner = found.end()
    return tokens


def constant_bits(token):
    size, value = token.split("'")
    base = value[-len(value.lstrip("sS")):] if value[0] in "sS" else value
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base[0].lower()]
    digits = base[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise InputError(f"constant {token} holds x or z")
    number = int(digits, radix)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]


def read_netlist(path):
    tokens = netlist_tokens(path)
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends early")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise InputError(f"{path}:{line}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits():
        token = take()
        if token == "{":
            result = []
            while True:
                result.extend(bits())
                if take() == "}":
                    return result
        if "'" in token:
            return constant_bits(token)
        net = name(token)
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take("]")
            step = 1 if high >= low else -1
            return [f"{net}[{index}]" for index in range(high, low - step, -step)]
        if net in netlist.widths:
            high, low = netlist.widths[net]
            step = 1 if high >= low else -1
            return [f"{net}[{index}]" for index in range(high, low - step, -step)]
        return [net]

    take("module")
    take()
    take("(")
    while take() != ")":
        pass
    take(";")
    while peek() != "endmodule":
        if peek() is None:
            raise InputError(f"{path}: no endmodule")
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                net = name(take())
                if width is not None:
                    netlist.widths[net] = width
                    step = 1 if width[0] >= width[1] else -1
                    members = [f"{net}[{index}]" for index in range(width[0], width[1] - step, -step)]
                else:
                    members = [net]
                if keyword == "input":
                    netlist.inputs.extend(members)
                if take() == ";":
                    break
            continue
        if keyword in ("assign", "module", "always", "initial", "reg"):
            line = tokens[position - 1][1]
            raise InputError(f"{path}:{line}: '{keyword}' is not read, the netlist must be flat cells")
        cell = keyword
        instance = name(take())
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            members = [] if peek() == ")" else bits()
            take(")")
            if len(members) == 1:
                connections[pin] = members[0]
            else:
                for index, member in enumerate(members):
                    connections[f"{pin}[{len(members) - 1 - index}]"] = member
            if peek() == ",":
                take()
        take(")")
        take(";")
        if instance in netlist.instances:
            raise InputError(f"{path}: instance {instance} appears twice")
        netlist.instances[instance] = (cell, connections)
    return netlist


# ACTIVITY AND POWER
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = (
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
)


def read_activity(path):
    activity = {}
    trailer = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if trailer or line.startswith("foreach "):
            trailer.append((number, line.strip()))
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line '{line[:80]}'")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[key] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed figures '{line[:80]}'")
    if tuple(text for _, text in trailer) != ACTIVITY_TRAILER:
        number = next((number for (number, text), expected in zip(trailer, ACTIVITY_TRAILER) if text != expected),
                      trailer[-1][0] if trailer else 0)
        raise InputError(f"{path}:{number}: unparsed annotation loop")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            raise InputError(f"{path}:{number}: unparsed line '{line[:80]}'")
        try:
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed figures '{line[:80]}'")
    return power


# DESIGN VIEW
class Design:
    def __init__(self, netlist, models, activity, power):
        self.netlist = netlist
        self.models = models
        self.activity = activity
        self.power = power
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.roots = {}
        for net in netlist.inputs:
            self.drivers[net] = None
        unknown = []
        for instance, (cell, connections) in netlist.instances.items():
            model = models.get(cell)
            if model is None:
                unknown.append(instance)
                continue
            for pin, net in connections.items():
                if pin in model.inputs:
                    self.loads[net].append((instance, pin))
                elif model.kind == "logic" and pin in model.functions or pin in model.state_outputs \
                        or pin == model.gate_output:
                    self.drivers[net] = (instance, pin)
        # Macros and partitions have no cell view here, so a pin drives its net when no cell does
        for instance in unknown:
            for pin, net in netlist.instances[instance][1].items():
                if net in self.drivers:
                    self.loads[net].append((instance, pin))
                else:
                    self.drivers[net] = (instance, pin)
        missing = [instance for instance, (cell, _) in netlist.instances.items()
                   if instance not in power and models.get(cell, CellModel(cell)).kind != "other"]
        if missing:
            raise InputError(f"{len(missing)} instances have no power row, {missing[0]} first")

    def model(self, instance):
        return self.models.get(self.netlist.instances[instance][0])

    def net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def probability(self, net):
        return self.net_activity(net)[1]

    def net_activity(self, net):
        keys = []
        driver = self.drivers.get(net)
        if net in self.drivers and driver is None:
            keys.append(net)
        elif driver is not None:
            keys.append(f"{driver[0]}.{driver[1]}")
        keys.extend(f"{instance}.{pin}" for instance, pin in self.loads.get(net, []))
        for key in keys:
            if key in self.activity:
                return self.activity[key]
        raise InputError(f"no activity for the net {net}")

    def follower(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return None
        model = self.model(driver[0])
        if model is None or model.follows is None:
            return None
        return model.follows, self.net(driver[0], model.inputs[0])

    def root(self, net):
        if net not in self.roots:
            inverted = False
            source = net
            seen = set()
            while source not in seen:
                seen.add(source)
                step = self.follower(source)
                if step is None:
                    break
                inverted ^= step[0] == "inverter"
                source = step[1]
            self.roots[net] = (source, inverted)
        return self.roots[net]

    def clock_source(self, net):
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return net, None
            model = self.model(driver[0])
            if model is not None and model.kind == "gate":
                return net, driver[0]
            step = self.follower(net)
            if step is None:
                return net, None
            net = step[1]


# ENABLE SEARCH
PATTERN_CACHE = {}


def exhaustive_pattern(width, index):
    key = (width, index)
    if key not in PATTERN_CACHE:
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        value = 0
        for start in range(1 << index, 1 << width, period):
            value |= block << start
        PATTERN_CACHE[key] = value
    return PATTERN_CACHE[key]


class Cone:
    def __init__(self, design, data_net):
        self.design = design
        self.data_net = data_net
        self.level = {data_net: 0}
        self.cells = {}
        queue = collections.deque([data_net])
        while queue:
            net = queue.popleft()
            driver = design.drivers.get(net)
            if driver is None:
                continue
            model = design.model(driver[0])
            if model is None or model.kind != "logic":
                continue
            weight = 0 if model.follows is not None or not model.inputs else 1
            if weight and self.level[net] >= CONE_DEPTH:
                continue
            self.cells[driver[0]] = model
            for pin in model.inputs:
                source = design.net(driver[0], pin)
                level = self.level[net] + weight
                if source not in self.level or level < self.level[source]:
                    self.level[source] = level
                    if weight:
                        queue.append(source)
                    else:
                        queue.appendleft(source)
        self.order = []
        placed = set()
        for instance in self.cells:
            self.place(instance, placed)
        outputs = {design.net(instance, pin) for instance in self.cells for pin in self.cells[instance].functions}
        self.leaves = sorted(net for net in self.level if net not in outputs)
        self.steps = []
        for instance in self.order:
            model = self.cells[instance]
            for pin, (function, arguments) in model.functions.items():
                self.steps.append((function, [design.net(instance, name) for name in arguments],
                                   design.net(instance, pin), instance))

    def place(self, instance, placed):
        stack = [(instance, False)]
        while stack:
            current, expanded = stack.pop()
            if current in placed:
                continue
            if expanded:
                placed.add(current)
                self.order.append(current)
                continue
            stack.append((current, True))
            for pin in self.cells[current].inputs:
                driver = self.design.drivers.get(self.design.net(current, pin))
                if driver is not None and driver[0] in self.cells and driver[0] not in placed:
                    stack.append((driver[0], False))

    def patterns(self, generator):
        count = len(self.leaves)
        if count <= EXHAUSTIVE_LEAVES:
            width = max(count, 1)
            values = {net: exhaustive_pattern(width, index) for index, net in enumerate(self.leaves)}
            return values, (1 << (1 << width)) - 1
        # Blocks share one bias across every leaf, so that a carry or compare over
        # many bits, which a fair draw almost never completes, is reached as well
        values = {net: 0 for net in self.leaves}
        for block, bias in enumerate(BIASES):
            for net in self.leaves:
                word = generator.getrandbits(BLOCK_PATTERNS)
                for _ in range(abs(bias) - 1 if bias else 0):
                    draw = generator.getrandbits(BLOCK_PATTERNS)
                    word = word | draw if bias > 0 else word & draw
                values[net] |= word << (block * BLOCK_PATTERNS)
        return values, (1 << (len(BIASES) * BLOCK_PATTERNS)) - 1

    def evaluate(self, values, forced=None, steps=None):
        values = dict(values)
        if forced is not None:
            values[forced[0]] = forced[1]
        for function, arguments, output, _ in (self.steps if steps is None else steps):
            if forced is not None and output == forced[0]:
                continue
            values[output] = function(*(values[net] for net in arguments))
        return values

    def downstream(self, net):
        affected = {net}
        steps = []
        for step in self.steps:
            if any(argument in affected for argument in step[1]):
                affected.add(step[2])
                steps.append(step)
        return steps


def hold_candidates(design, cone, q_net, generator):
    if q_net not in cone.level:
        return "no feedback", []
    q_copies = {net for net in cone.level if design.root(net)[0] == q_net}
    values, mask = cone.patterns(generator)
    base = cone.evaluate(values)
    if ((base[cone.data_net] ^ base[q_net]) & mask) == 0:
        return "holds in every pattern", []
    found = []
    leaves = set(cone.leaves)
    for net in cone.level:
        if net == cone.data_net or net in q_copies:
            continue
        driver = design.drivers.get(net)
        if driver is not None and net not in leaves and not cone.cells[driver[0]].inputs:
            continue
        steps = cone.downstream(net)
        if not any(step[2] == cone.data_net for step in steps):
            continue
        for value in (0, -1):
            result = cone.evaluate(base, (net, value), steps)
            if ((result[cone.data_net] ^ result[q_net]) & mask) == 0:
                root, inverted = design.root(net)
                hold = (value & 1) ^ inverted
                found.append((root, 1 - hold))
    return "enable", sorted(set(found))


# A chosen enable is proven when D equals Q for every value of the side inputs of the paths from
# the enable to D, taken as free. A miss here is a term the enable lacks or a correlation it relies on.
def proven(design, cone, q_net, root, active):
    for net in cone.level:
        source, inverted = design.root(net)
        if source != root or net == cone.data_net:
            continue
        steps = cone.downstream(net)
        outputs = {step[2] for step in steps}
        if cone.data_net not in outputs:
            continue
        sides = sorted({argument for step in steps for argument in step[1]
                        if argument not in outputs and argument != net})
        free = []
        for side in sides:
            if design.root(side)[0] == q_net:
                continue
            driver = design.drivers.get(side)
            if driver is not None and driver[0] in cone.cells and not cone.cells[driver[0]].inputs:
                continue
            free.append(side)
        if len(free) + 1 > PROOF_LEAVES:
            continue
        width = len(free) + 1
        values = {q_net: exhaustive_pattern(width, 0)}
        for index, side in enumerate(free, 1):
            values[side] = exhaustive_pattern(width, index)
        for side in sides:
            if side in values:
                continue
            side_root, side_inverted = design.root(side)
            if side_root == q_net:
                values[side] = ~values[q_net] if side_inverted else values[q_net]
            else:
                function, arguments = next(iter(cone.cells[design.drivers[side][0]].functions.values()))
                values[side] = function()
        values[net] = -((1 - active) ^ inverted)
        for function, arguments, output, _ in steps:
            values[output] = function(*(values[argument] for argument in arguments))
        if ((values[cone.data_net] ^ values[q_net]) & ((1 << (1 << width)) - 1)) == 0:
            return True
    return False


# REGISTERS
def register_name(instance):
    base = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def register_label(names):
    counts = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names)
    return ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(counts.items()))


def analyse(design, seed):
    generator = random.Random(seed)
    flops = {instance: design.model(instance) for instance in design.netlist.instances
             if design.model(instance) is not None and design.model(instance).kind == "flop"}
    if not flops:
        raise InputError("the netlist has no registers")
    unread = sorted({model.name for model in flops.values() if model.data is None or not model.state_outputs})
    if unread:
        raise InputError(f"no single data pin or state output in the view of {', '.join(unread)}")

    # Clock sources
    records = {}
    for instance, model in flops.items():
        clock_net = design.net(instance, model.clock)
        root, gate = design.clock_source(clock_net)
        upper = gate
        while upper is not None:
            root, upper = design.clock_source(design.net(upper, design.model(upper).clock))
        record = {"instance": instance, "cell": model.name, "clock_net": clock_net, "root": root, "gate": gate}
        root_transitions = design.net_activity(root)[0]
        if root_transitions <= 0:
            raise InputError(f"the clock root {root} of {instance} never toggles")
        record["frequency"] = root_transitions / 2
        clock_transitions = design.activity.get(f"{instance}.{model.clock}")
        if clock_transitions is None:
            raise InputError(f"no activity for {instance}.{model.clock}")
        record["clock_share"] = clock_transitions[0] / root_transitions
        q_net = design.net(instance, model.state_outputs[0])
        record["q_net"] = q_net
        record["toggles"] = design.net_activity(q_net)[0] / record["frequency"]
        records[instance] = record
    late = [record["instance"] for record in records.values()
            if record["gate"] is None and record["clock_share"] < 0.99]
    if late:
        raise InputError(f"{len(late)} registers behind no gate see a slower clock, {late[0]} first")

    # Clock energy per register
    energy = {}
    for cell in sorted({record["cell"] for record in records.values()}):
        running = [record for record in records.values() if record["cell"] == cell and record["gate"] is None]
        still = [design.power[record["instance"]][1] / record["frequency"] for record in running
                 if record["toggles"] == 0 and design.net_activity(design.net(record["instance"],
                                                                        flops[record["instance"]].data))[0] == 0]
        if still:
            still.sort()
            energy[cell] = (still[len(still) // 2], f"median of {len(still)} still registers")
        elif running:
            energy[cell] = (min(design.power[record["instance"]][1] / record["frequency"] for record in running),
                            f"least of {len(running)} running registers")
    for record in records.values():
        record["clock_energy"] = energy.get(record["cell"], (0.0, ""))[0]

    # Enables of ungated registers
    for instance, record in records.items():
        if record["gate"] is not None:
            continue
        data_net = design.net(instance, flops[instance].data)
        cone = Cone(design, data_net)
        kind, found = hold_candidates(design, cone, record["q_net"], generator)
        keys = []
        for root, active in found:
            probability = design.probability(root)
            duty = probability if active else 1 - probability
            if record["toggles"] <= duty + TOGGLE_MARGIN:
                keys.append((root, active, duty))
        record["kind"] = kind if kind != "enable" or keys else "no enable found"
        record["keys"] = keys
        record["cone"] = cone

    # Groups by enable
    duty_of = {}
    members = collections.defaultdict(set)
    for instance, record in records.items():
        for root, active, duty in record.get("keys", []):
            duty_of[(root, active)] = duty
            members[(root, active)].add(instance)
    score = {key: sum(records[instance]["clock_energy"] * records[instance]["frequency"] for instance in group)
             * (1 - duty_of[key]) + 1e-12 * len(group) for key, group in members.items()}
    chosen = {}
    while score:
        key = max(score, key=lambda item: (score[item], -duty_of[item], item))
        for instance in members[key] - chosen.keys():
            chosen[instance] = key
            for other in records[instance]["keys"]:
                other_key = other[:2]
                if other_key in score:
                    score[other_key] -= (records[instance]["clock_energy"] * records[instance]["frequency"]
                                         * (1 - duty_of[other_key]) + 1e-12)
        del score[key]
        for other_key in [other for other in score if members[other] <= chosen.keys()]:
            del score[other_key]
    groups = collections.defaultdict(list)
    for instance, key in chosen.items():
        groups[key].append(instance)

    # Clock tree below the roots
    tree = {}

    def sinks(instance):
        if instance not in tree:
            tree[instance] = []
            model = design.model(instance)
            for pin in model.functions:
                for load in design.loads.get(design.net(instance, pin), []):
                    load_model = design.model(load[0])
                    if load_model is not None and load_model.follows is not None:
                        tree[instance].extend(sinks(load[0]))
                    else:
                        tree[instance].append(load)
        return tree[instance]

    clock_cells = set()
    for record in records.values():
        net = record["clock_net"]
        while True:
            driver = design.drivers.get(net)
            step = design.follower(net)
            if driver is None or step is None:
                break
            clock_cells.add(driver[0])
            net = step[1]
    for instance in clock_cells:
        sinks(instance)

    def cell_power(instance):
        row = design.power[instance]
        return row[1] + row[2]

    # Gate cost from the gates in place
    points = []
    for instance, (cell, _) in design.netlist.instances.items():
        model = design.model(instance)
        if model is None or model.kind != "gate":
            continue
        clock = design.activity.get(f"{instance}.{model.clock}")
        output = design.activity.get(f"{instance}.{model.gate_output}")
        if clock is None or output is None or clock[0] <= 0:
            raise InputError(f"no clock activity at the gate {instance}")
        points.append((output[0] / clock[0], design.power[instance][1] / (clock[0] / 2)))
    if not points:
        raise InputError("the netlist has no clock gate to price a new one")
    mean_share = sum(share for share, _ in points) / len(points)
    mean_energy = sum(value for _, value in points) / len(points)
    spread = sum((share - mean_share) ** 2 for share, _ in points)
    slope = sum((share - mean_share) * (value - mean_energy) for share, value in points) / spread if spread else 0.0
    gate_fit = (mean_energy - slope * mean_share, slope)

    # Leftover bits of a grouped register
    # A bit whose enable the patterns could not show, such as a counter's top bit behind a clear
    # decoded from a register write, joins its register's group when that enable is in its cone.
    joined = set()
    by_register = collections.defaultdict(collections.Counter)
    for instance, key in chosen.items():
        by_register[register_name(instance)][key] += 1
    for instance, record in records.items():
        if record["gate"] is not None or instance in chosen:
            continue
        counts = by_register.get(register_name(instance))
        if not counts:
            continue
        key = counts.most_common(1)[0][0]
        if key[0] in record["cone"].level:
            groups[key].append(instance)
            joined.add(instance)
    for instance in joined:
        chosen[instance] = None

    def tree_share(instances):
        inside_set = set(instances)
        leaves = {design.drivers[records[instance]["clock_net"]][0] for instance in instances
                  if design.drivers.get(records[instance]["clock_net"])}
        share = 0.0
        stopped = 0
        for cell in clock_cells:
            cell_sinks = tree[cell]
            inside = sum(1 for load in cell_sinks if load[0] in inside_set)
            if not cell_sinks or not inside:
                continue
            if cell in leaves:
                share += cell_power(cell) * inside / len(cell_sinks)
                stopped += inside == len(cell_sinks)
            elif inside == len(cell_sinks):
                share += cell_power(cell)
                stopped += 1
        return share * 1e3, stopped

    def gate_cost(duty, frequency):
        return (gate_fit[0] + gate_fit[1] * duty) * frequency * 1e3

    def clock_power(instances):
        return sum(records[instance]["clock_energy"] * records[instance]["frequency"] for instance in instances) * 1e3

    # Group figures
    rows = []
    for (root, active), instances in groups.items():
        duty = duty_of[(root, active)]
        shown = sum(1 for instance in instances
                    if proven(design, records[instance]["cone"], records[instance]["q_net"], root, active))
        frequency = max(records[instance]["frequency"] for instance in instances)
        clock = clock_power(instances)
        share, stopped = tree_share(instances)
        enable_cells = set()
        for instance in instances:
            enable_cells |= mux_cells(design, records[instance], flops[instance], root)
        mux = sum(design.power[cell][4] for cell in enable_cells) * 1e3
        cost = gate_cost(duty, frequency)
        saving = (clock + share) * (1 - duty) + mux - cost
        rows.append({
            "enable": root if active else f"~{root}", "duty": duty,
            "toggles": max(records[instance]["toggles"] for instance in instances),
            "flops": len(instances), "joined": sum(1 for instance in instances if instance in joined),
            "proven": shown,
            "registers": register_label(register_name(instance) for instance in instances),
            "present_mw": sum(design.power[instance][4] for instance in instances) * 1e3,
            "clock_mw": clock, "tree_mw": share, "stopped": stopped,
            "mux_cells": len(enable_cells), "mux_mw": mux, "gate_mw": cost, "saving_mw": saving,
            "worth": len(instances) >= WORTH_FLOPS and duty < WORTH_DUTY and saving > 0,
        })
    rows.sort(key=lambda row: -row["saving_mw"])

    # Registers with no enable
    # Their bound is a gate that opens only in the cycles in which Q changes.
    plain = collections.defaultdict(list)
    for instance, record in records.items():
        if record["gate"] is None and instance not in chosen:
            plain[(record["kind"], re.sub(r"\[\d+\]", "[*]", register_name(instance)))].append(instance)
    loads = []
    for (kind, name), instances in plain.items():
        toggles = max(records[instance]["toggles"] for instance in instances)
        frequency = max(records[instance]["frequency"] for instance in instances)
        clock = clock_power(instances)
        share, _ = tree_share(instances)
        loads.append({"kind": kind, "register": name, "flops": len(instances), "toggles": toggles,
                      "present_mw": sum(design.power[instance][4] for instance in instances) * 1e3,
                      "clock_mw": clock, "tree_mw": share,
                      "bound_mw": (clock + share) * (1 - toggles) - gate_cost(toggles, frequency)})
    loads.sort(key=lambda row: -row["present_mw"])

    summary = {
        "registers": len(records),
        "gated": sum(1 for record in records.values() if record["gate"] is not None),
        "with_enable": len(chosen) - len(joined),
        "joined": len(joined),
        "energy": energy,
        "gate_fit": gate_fit,
        "gates": len(points),
        "roots": collections.Counter(record["root"] for record in records.values()),
    }
    return rows, loads, records, summary


def mux_cells(design, record, model, root):
    cone = record["cone"]
    enables = {net for net in cone.level if design.root(net)[0] == root}
    holds = {net for net in cone.level if design.root(net)[0] == record["q_net"]}
    by_enable = set(enables)
    by_hold = set(holds)
    for _, arguments, output, _ in cone.steps:
        if any(argument in by_enable for argument in arguments):
            by_enable.add(output)
        if any(argument in by_hold for argument in arguments):
            by_hold.add(output)
    data_pin = (record["instance"], model.data)
    owned = set()
    for _, _, output, instance in reversed(cone.steps):
        loads = design.loads.get(output, [])
        if loads and all(load == data_pin or load[0] in owned for load in loads):
            owned.add(instance)
    result = set()
    for _, _, output, instance in cone.steps:
        if instance in owned and output in by_enable and output in by_hold \
                and design.model(instance).follows != "buffer":
            result.add(instance)
    return result


# SRAM ENABLES
def independent_probability(function, arguments, probabilities):
    total = 0.0
    for assignment in range(1 << len(arguments)):
        values = [-((assignment >> index) & 1) for index in range(len(arguments))]
        if function(*values) & 1:
            weight = 1.0
            for index, name in enumerate(arguments):
                weight *= probabilities[name] if (assignment >> index) & 1 else 1 - probabilities[name]
            total += weight
    return total


# The power run weighs each condition of the clock pin as if its pins were independent
def port_clock_power(table, probabilities, frequency):
    total = idle = 0.0
    for function, arguments, energy, idle_only in table:
        value = independent_probability(function, arguments, probabilities) * energy * 1e-12 * frequency
        total += value
        idle += value if idle_only else 0.0
    return total * 1e3, idle * 1e3


def sram_enables(design, pdk_root):
    rows = []
    libraries = {}
    for instance, (cell, _) in sorted(design.netlist.instances.items()):
        if not cell.startswith("RM_IHPSG13_"):
            continue
        if cell not in libraries:
            path = os.path.join(pdk_root, SRAM_LIBRARY.format(cell))
            try:
                library = parse_liberty(path)
            except LibertyError as error:
                raise InputError(str(error))
            found = library.find("cell", cell)
            if not found:
                raise InputError(f"{path}: no cell {cell}")
            libraries[cell] = found[0]
        view = libraries[cell]
        ports = sorted({pin.args[0][:-3] for pin in view.find("pin")
                        if pin.args[0].endswith("MEN") and "BIST" not in pin.args[0]})
        for port in ports:
            probabilities = {}
            for name in ("MEN", "REN", "WEN"):
                key = f"{instance}.{port}{name}"
                if key not in design.activity:
                    raise InputError(f"no activity for {key}")
                probabilities[f"{port}{name}"] = design.activity[key][1]
            clock = design.activity.get(f"{instance}.{port}CLK")
            if clock is None:
                raise InputError(f"no activity for {instance}.{port}CLK")
            frequency = clock[0] / 2
            pins = view.find("pin", f"{port}CLK")
            if not pins:
                raise InputError(f"{cell} has no pin {port}CLK")
            table = []
            for group in pins[0].find("internal_power"):
                if "when" not in group.attributes:
                    continue
                function, arguments = compile_function(group.attributes["when"], f"{cell} {port}CLK")
                unknown = [name for name in arguments if name not in probabilities]
                if unknown:
                    raise InputError(f"{cell} {port}CLK: a condition names {unknown}")
                energy = 0.0
                for kind in ("rise_power", "fall_power"):
                    for power in group.find(kind):
                        values = numbers(power.complex.get("values", [[]])[0])
                        if len(values) != 1:
                            raise InputError(f"{cell} {port}CLK: {kind} is not a single figure")
                        energy += values[0]
                enabled = f"{port}MEN"
                idle = not any(function(*[-1 if name == enabled else -((mask >> index) & 1)
                                          for index, name in enumerate(arguments)]) & 1
                               for mask in range(1 << len(arguments)))
                table.append((function, arguments, energy, idle))

            men, ren, wen = (probabilities[f"{port}{name}"] for name in ("MEN", "REN", "WEN"))
            now, idle = port_clock_power(table, probabilities, frequency)
            trimmed = dict(probabilities)
            trimmed[f"{port}REN"] = min(ren, max(men - wen, 0.0))
            after, _ = port_clock_power(table, trimmed, frequency)
            rows.append({
                "macro": instance, "port": port.rstrip("_"), "men": men, "ren": ren, "wen": wen,
                "ren_idle": max(ren - men, 0.0), "wen_idle": max(wen - men, 0.0),
                "men_idle": max(men - ren - wen, 0.0),
                "clock_mw": now, "idle_mw": idle, "trimmed_mw": after,
            })
    return rows


# OUTPUT
GROUP_COLUMNS = ("enable", "duty", "toggles", "flops", "joined", "proven", "present_mw", "clock_mw", "tree_mw", "stopped",
                 "mux_cells", "mux_mw", "gate_mw", "saving_mw", "worth", "registers")
LOAD_COLUMNS = ("kind", "register", "flops", "toggles", "present_mw", "clock_mw", "tree_mw", "bound_mw")
SRAM_COLUMNS = ("macro", "port", "men", "ren", "wen", "men_idle", "ren_idle", "wen_idle",
                "clock_mw", "idle_mw", "trimmed_mw")


def figure(value):
    if isinstance(value, float):
        return f"{value:.4f}"
    return str(value)


def write_tsv(path, columns, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(figure(row[column]) for column in columns) + "\n")


def report(level, rows, loads, srams, summary, stream):
    print(f"{level}: {summary['registers']} registers, {summary['gated']} behind a gate, "
          f"{summary['with_enable']} ungated with an enable found and {summary['joined']} joined to their register; "
          "clock roots " + ", ".join(f"{root} ({count})" for root, count in sorted(summary["roots"].items())),
          file=stream)
    for cell, (value, basis) in sorted(summary["energy"].items()):
        print(f"  clock energy of {cell}: {value * 1e15:.1f} fJ per cycle ({basis})", file=stream)
    print(f"  new gate: {summary['gate_fit'][0] * 1e15:.1f} fJ per cycle plus {summary['gate_fit'][1] * 1e15:.1f} fJ "
          f"times the duty (fit to {summary['gates']} gates in place)", file=stream)
    print(file=stream)
    print(f"  {'enable':<30} {'duty':>6} {'flops':>5} {'proven':>6} {'now':>7} {'clock':>7} {'tree':>7} "
          f"{'mux':>7} {'gate':>7} {'saving':>7}  registers", file=stream)
    for row in rows:
        mark = "*" if row["worth"] else " "
        print(f"{mark} {row['enable'][:30]:<30} {row['duty']:6.3f} {row['flops']:5d} {row['proven']:6d} "
              f"{row['present_mw']:7.4f} "
              f"{row['clock_mw']:7.4f} {row['tree_mw']:7.4f} {row['mux_mw']:7.4f} {row['gate_mw']:7.4f} "
              f"{row['saving_mw']:7.4f}  {row['registers'][:110]}", file=stream)
    worth = [row for row in rows if row["worth"]]
    print(file=stream)
    print(f"  worth a gate (at least {WORTH_FLOPS} registers, duty below {WORTH_DUTY}): {len(worth)} groups, "
          f"{sum(row['flops'] for row in worth)} registers, {sum(row['saving_mw'] for row in worth):.4f} mW; "
          f"every group with a positive saving: "
          f"{sum(row['saving_mw'] for row in rows if row['saving_mw'] > 0):.4f} mW", file=stream)
    print(file=stream)
    print("  ungated registers with no enable, largest first (bound: a gate open only when Q changes)", file=stream)
    for row in loads[:12]:
        print(f"    {row['kind']:<16} {row['register'][:44]:<44} {row['flops']:4d} toggles {row['toggles']:.4f} "
              f"now {row['present_mw']:.4f} clock {row['clock_mw']:.4f} tree {row['tree_mw']:.4f} "
              f"bound {row['bound_mw']:.4f} mW", file=stream)
    print(file=stream)
    print("  SRAM enables (probabilities; clock-pin power in mW as the power run weighs it)", file=stream)
    for row in srams:
        flag = "high without a transfer" if max(row["ren_idle"], row["wen_idle"], row["men_idle"]) >= IDLE_LIMIT \
            else "only with a transfer"
        print(f"    {row['macro']} {row['port']}: MEN {row['men']:.4f} REN {row['ren']:.4f} WEN {row['wen']:.4f}, "
              f"REN without MEN at least {row['ren_idle']:.4f}; clock pin {row['clock_mw']:.4f} mW, "
              f"idle part {row['idle_mw']:.4f} mW, with REN only in reads {row['trimmed_mw']:.4f} mW; {flag}",
              file=stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="+", help="level names, such as ppm_channel_133")
    parser.add_argument("--build", default="build", help="build directory of the levels and their sign-off")
    parser.add_argument("--netlist", help="final netlist, for a single level")
    parser.add_argument("--activity", help="activity.tcl of the sign-off power run, for a single level")
    parser.add_argument("--power", help="instances.tsv of the sign-off power run, for a single level")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="defaults to $PDK_ROOT")
    parser.add_argument("--output", default="/tmp/gating", help="directory of the tables")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random patterns")
    args = parser.parse_args()
    if not args.pdk_root:
        print("GATING FAIL: PDK_ROOT is not set", file=sys.stderr)
        return 1
    if len(args.level) > 1 and (args.netlist or args.activity or args.power):
        print("GATING FAIL: --netlist, --activity and --power take a single level", file=sys.stderr)
        return 1

    try:
        library_path = os.path.join(args.pdk_root, CELL_LIBRARY)
        try:
            models = build_models(parse_liberty(library_path), library_path)
        except LibertyError as error:
            raise InputError(str(error))
        os.makedirs(args.output, exist_ok=True)
        totals = {}
        for level in args.level:
            netlist_path = args.netlist or os.path.join(args.build, level, "final.v")
            activity_path = args.activity or os.path.join(args.build, "signoff", level, "activity", "activity.tcl")
            power_path = args.power or os.path.join(args.build, "signoff", level, "power", "instances.tsv")
            design = Design(read_netlist(netlist_path), models, read_activity(activity_path), read_power(power_path))
            rows, loads, records, summary = analyse(design, args.seed)
            srams = sram_enables(design, args.pdk_root)

            write_tsv(os.path.join(args.output, f"{level}_groups.tsv"), GROUP_COLUMNS, rows)
            write_tsv(os.path.join(args.output, f"{level}_no_enable.tsv"), LOAD_COLUMNS, loads)
            write_tsv(os.path.join(args.output, f"{level}_srams.tsv"), SRAM_COLUMNS, srams)
            with open(os.path.join(args.output, f"{level}_registers.tsv"), "w") as stream:
                stream.write("register\tcell\tgate\troot\tkind\tenables\n")
                for instance, record in sorted(records.items()):
                    enables = ";".join(f"{'' if active else '~'}{root}={duty:.4f}"
                                       for root, active, duty in record.get("keys", []))
                    stream.write(f"{instance}\t{record['cell']}\t{record['gate'] or ''}\t{record['root']}\t"
                                 f"{record.get('kind', 'gated')}\t{enables}\n")
            with open(os.path.join(args.output, f"{level}.txt"), "w") as stream:
                report(level, rows, loads, srams, summary, stream)
            report(level, rows, loads, srams, summary, sys.stdout)
            print()
            totals[level] = sum(row["saving_mw"] for row in rows if row["worth"])
    except InputError as error:
        print(f"GATING FAIL: {error}", file=sys.stderr)
        return 1
    for level, total in totals.items():
        print(f"{level}: {total:.4f} mW from the groups worth a gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
