# Functional patch of the final database from the patched synthesis (openroad -python)
#
#   openroad -python -no_splash -exit eco/fix/netlist_patch.py BASE_DB PATCHED_NETLIST OUT_DIR
#
# No tool computes a functional patch, so we find it by simulation. Both netlists are simulated
# on the same random values at every register output, macro output and input port, with scan_en
# at 0, and every net gets a signature. A register whose data input differs between the two is a
# changed register. Its fan-in cone is copied from the patched netlist back to the first nets
# whose signature the database already has, so the patch reuses the base's logic wherever it
# computes the same function. Registers that the base lacks become scan flops. OUT_DIR/patch.json
# lists the cells, flops and register inputs, which eco/fix/functional.tcl builds, places and routes.

import glob
import gzip
import json
import os
import random
import re
import sys

import numpy
import odb

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"


# Liberty: pin directions, output functions, and which cells are flops, gates and macros
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = braced(text, match.end() - 1)
            cell = {"pins": {}, "kind": "logic"}
            if re.search(r"\bff\s*\(", body) or re.search(r"\bff_bank\s*\(", body):
                cell["kind"] = "flop"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            if re.search(r"\bis_macro_cell\s*:\s*true", body) or name.startswith("fakeram"):
                cell["kind"] = "macro"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = braced(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = braced(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                cell.setdefault("buses", {})[bus.group(1)] = direction.group(1) if direction else "input"
            cells.setdefault(name, cell)
    return cells


def braced(text, start):
    table = BRACES.get(id(text))
    if table is None or table[0] is not text:
        pairs = {}
        stack = []
        for match in re.finditer(r"[{}]", text):
            if match.group() == "{":
                stack.append(match.start())
            else:
                pairs[stack.pop()] = match.start()
        table = (text, pairs)
        BRACES[id(text)] = table
    return text[start + 1:table[1][start]]


BRACES = {}


# Liberty function to a Python expression over integers of WIDTH bits
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"bad function '{function}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    expression = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"bad function '{function}'")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# Structural Verilog of the patched synthesis: one flat module of kit cells
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = {}
    assigns = []
    for statement in split_statements(text):
        words = statement.split(None, 1)
        if not words:
            continue
        head = words[0]
        if head in ("module", "endmodule", "wire"):
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = clean(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unread statement in {path}: {statement[:80]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        tokens = TOKEN.findall(body)
        index = 0
        while index < len(tokens):
            if tokens[index] != ".":
                raise ValueError(f"unread connection of {name}: {tokens[index]}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            concatenated = False
            while tokens[index] != ")":
                if tokens[index] == "{":
                    concatenated = True
                elif tokens[index] not in ("}", ","):
                    nets.append(clean(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            if not concatenated:
                if nets:
                    pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        instances[name] = (master, pins)
    return instances, ports, assigns


TOKEN = re.compile(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[.(){},]")


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = re.sub(r"\s+\[", "[", name[1:])
    return name


def register_key(name):
    return name.replace("\\", "").split("$", 1)[0]


# Signatures of one netlist. cells: name -> (master, {pin: net}); port_nets: input port nets
class Simulation:
    def __init__(self, liberty, values, sources):
        self.liberty = liberty
        self.values = values
        self.compiled = {}
        self.sources = sources

    # the support of a net: one bit for each register, macro pin or port in its cone
    def source(self, key):
        if key not in self.sources:
            self.sources[key] = 1 << len(self.sources)
        return self.sources[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.liberty[master]["pins"][pin]["function"])
        return self.compiled[key]

    def run(self, cells, input_nets, aliases, port_names):
        signature = dict(input_nets)
        support = {net: self.source(f"port:{port_names.get(net, net)}") for net in input_nets}
        driver = {}
        loads = {}
        for name, (master, pins) in cells.items():
            cell = self.liberty.get(master)
            if cell is None:
                raise ValueError(f"no Liberty for {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell["pins"].get(pin, {}).get("direction") or direction_of_bus(cell, pin)
                if direction == "output":
                    driver[net] = (name, pin)
                elif direction == "input":
                    loads.setdefault(net, []).append((name, pin))
        # register, gate and macro outputs are free values
        for name, (master, pins) in cells.items():
            kind = self.liberty[master]["kind"]
            for pin, net in pins.items():
                if net is None or driver.get(net) != (name, pin):
                    continue
                if kind == "flop":
                    value = self.values(f"reg:{register_key(name)}")
                    signature[net] = (MASK ^ value) if pin == "QN" else value
                    support[net] = self.source(f"reg:{register_key(name)}")
                elif kind in ("gate", "macro"):
                    key = f"{kind}:{name.replace(chr(92), '')}/{pin}"
                    signature[net] = self.values(key)
                    support[net] = self.source(key)
                elif not self.liberty[master]["pins"][pin]["function"]:
                    raise ValueError(f"{master}/{pin} has no function")
        # combinational cells in topological order
        pending = {}
        ready = []
        for name, (master, pins) in cells.items():
            if self.liberty[master]["kind"] != "logic":
                continue
            inputs = [net for pin, net in pins.items()
                      if net is not None and self.liberty[master]["pins"].get(pin, {}).get("direction") == "input"]
            missing = {net for net in inputs if net not in signature}
            pending[name] = missing
            if not missing:
                ready.append(name)
        waiting = {}
        for name, missing in pending.items():
            for net in missing:
                waiting.setdefault(net, []).append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = cells[name]
            inputs = {pin: signature[net] for pin, net in pins.items()
                      if net is not None and self.liberty[master]["pins"].get(pin, {}).get("direction") == "input"}
            cone = 0
            for pin, net in pins.items():
                if net is not None and self.liberty[master]["pins"].get(pin, {}).get("direction") == "input":
                    cone |= support[net]
            for pin, net in pins.items():
                if net is None or self.liberty[master]["pins"].get(pin, {}).get("direction") != "output":
                    continue
                signature[net] = self.function(master, pin)(inputs) & MASK
                support[net] = cone
                for follower in waiting.get(net, []):
                    pending[follower].discard(net)
                    if not pending[follower]:
                        ready.append(follower)
        stuck = [name for name, missing in pending.items() if missing]
        if stuck:
            raise ValueError(f"{len(stuck)} cells not evaluated (loop or undriven input), e.g. {stuck[:3]}")
        for alias, net in aliases:
            if net in signature:
                signature[alias] = signature[net]
                support[alias] = support[net]
        return signature, support, driver, loads


def direction_of_bus(cell, pin):
    base = pin.split("[", 1)[0]
    return cell.get("buses", {}).get(base)


def main():
    base_db, patched_netlist, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = [path for path in glob.glob(os.path.join(platform, "*_SS_*.lib*"))
                 if re.search(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(L|R|SL)VT_SS", path)]
    libraries += [os.path.join(platform, name) for name in ("fakeram_256x64.lib", "fakeram7_2048x39.lib")]
    liberty = read_liberty(libraries)
    log = open(os.path.join(out_dir, "patch.log"), "w")

    import time
    started = time.time()

    def say(message):
        print(f"[{time.time() - started:6.1f} s] {message}")
        log.write(message + "\n")

    # base database as a netlist
    db = odb.dbDatabase.create()
    odb.read_db(db, base_db)
    block = db.getChip().getBlock()
    base_cells = {}
    base_names = {}
    base_names_key = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in liberty:
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
        base_cells[inst.getName().replace("\\", "")] = (master, pins)
        base_names[inst.getName().replace("\\", "")] = inst.getName()
        base_names_key[inst.getName()] = inst.getName().replace("\\", "")
    base_ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base_ports[bterm.getName()] = (bterm.getIoType().lower(), bterm.getNet().getName())

    say(f"base: {len(base_cells)} cells")
    base_output_nets = {net for direction, net in base_ports.values() if direction == "output"}
    patched_cells, patched_ports, assigns = read_netlist(patched_netlist)
    say(f"patched netlist: {len(patched_cells)} cells")

    # The same random value for the same register, macro pin or port in both netlists. Values are
    # drawn a word at a time, and half of the patterns give a word a small number, so that decodes
    # of an index or an opcode against a constant are reached as well as random data.
    words = {}
    generator = numpy.random.default_rng(1)

    def values(key):
        match = re.match(r"(.*)\[(\d+)\]$", key)
        word, bit = (match.group(1), int(match.group(2))) if match else (key, 0)
        if word not in words:
            small = generator.integers(0, 64, WIDTH, dtype=numpy.uint64)
            large = generator.integers(0, 2**63, WIDTH, dtype=numpy.uint64) * numpy.uint64(2) \
                + generator.integers(0, 2, WIDTH, dtype=numpy.uint64)
            words[word] = (numpy.where(generator.random(WIDTH) < 0.5, small, large), {})
        samples, bits = words[word]
        if bit not in bits:
            column = ((samples >> numpy.uint64(bit % 64)) & numpy.uint64(1)).astype(numpy.uint8)
            bits[bit] = int.from_bytes(numpy.packbits(column, bitorder="little").tobytes(), "little")
        return bits[bit]

    base_inputs = {}
    for name, (direction, net) in base_ports.items():
        if direction == "input":
            base_inputs[net] = 0 if name == "scan_en" else values(f"port:{name}")
    patched_inputs = {}
    for name, direction in patched_ports.items():
        if direction == "input":
            patched_inputs[name] = 0 if name == "scan_en" else values(f"port:{name}")
    simulation = Simulation(liberty, values, {})
    base_port_names = {net: name for name, (direction, net) in base_ports.items() if direction == "input"}
    base_signature, base_support, base_driver, base_loads = simulation.run(
        base_cells, base_inputs, [], base_port_names)
    patched_signature, patched_support, patched_driver, patched_loads = simulation.run(
        patched_cells, patched_inputs, assigns, {})

    say("simulated both netlists")

    # compare every register input, gate enable, macro input and output port
    def flops(cells):
        found = {}
        for name, (master, pins) in cells.items():
            if liberty[master]["kind"] == "flop":
                found[register_key(name)] = name
        return found

    base_flops = flops(base_cells)
    patched_flops = flops(patched_cells)
    changed = []
    added = []
    for key, name in sorted(patched_flops.items()):
        net = patched_cells[name][1]["D"]
        if key not in base_flops:
            added.append(key)
            continue
        base_net = base_cells[base_flops[key]][1]["D"]
        if patched_signature[net] != base_signature[base_net] or patched_support[net] != base_support[base_net]:
            changed.append(key)
    removed = sorted(set(base_flops) - set(patched_flops))

    # Nets that a new register reaches can have no equal in the base, however rarely they differ,
    # and random values can miss a rare case (a read of one register index), so they are never
    # matched by signature and every register that they reach is changed.
    tainted = set()
    frontier = [patched_cells[patched_flops[key]][1]["QN"] for key in added]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell_name, _ in patched_loads.get(net, []):
            master, pins = patched_cells[cell_name]
            if liberty[master]["kind"] != "logic":
                continue
            for pin, pin_net in pins.items():
                if pin_net is not None and liberty[master]["pins"].get(pin, {}).get("direction") == "output":
                    frontier.append(pin_net)
    for key, name in sorted(patched_flops.items()):
        if key in base_flops and key not in changed and patched_cells[name][1]["D"] in tainted:
            changed.append(key)
    changed.sort()
    say(f"registers: {len(patched_flops)} patched, {len(base_flops)} base, "
        f"{len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for key in changed:
        say(f"changed register {key}")
    for key in added:
        say(f"added register {key}")
    for key in removed:
        say(f"removed register {key}")

    problems = []
    for name, (master, pins) in patched_cells.items():
        kind = liberty[master]["kind"]
        if kind not in ("gate", "macro"):
            continue
        if name not in base_cells:
            problems.append(f"{kind} {name} is not in the base")
            continue
        for pin, net in pins.items():
            direction = liberty[master]["pins"].get(pin, {}).get("direction") or direction_of_bus(liberty[master], pin)
            if direction != "input" or pin in ("CLK", "clk"):
                continue
            base_net = base_cells[name][1].get(pin)
            if base_net is None or patched_signature.get(net) != base_signature.get(base_net) \
                    or patched_support.get(net) != base_support.get(base_net):
                problems.append(f"{kind} input {name}/{pin} differs")
    for name, direction in patched_ports.items():
        if direction != "output" or name.startswith("scan_out"):
            continue
        if patched_signature.get(name) != base_signature.get(base_ports[name][1]) \
                or patched_support.get(name) != base_support.get(base_ports[name][1]):
            problems.append(f"output {name} differs")
    if removed:
        problems.append(f"{len(removed)} registers of the base are not in the patched netlist")
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        sys.exit(1)

    # Nets of the base by signature, for reuse. A register's or gate's own output is preferred to a
    # buffered copy, and constants come only from tie cells, since the scan enable reads 0 here too.
    def preference(net):
        if net not in base_driver:
            return 1
        master = base_cells[base_driver[net][0]][0]
        if master.startswith(("BUF", "HB", "CKINV", "INVx")):
            return 2
        return 0

    by_signature = {}
    for net, value in sorted(base_signature.items()):
        if net in base_inputs and net != "scan_en":
            by_signature.setdefault((value, base_support[net]), net)
            continue
        if net not in base_driver:
            continue
        master = base_cells[base_driver[net][0]][0]
        if value in (0, MASK) and not master.startswith("TIE"):
            continue
        if base_signature.get(net) is None:
            continue
        current = by_signature.get((value, base_support[net]))
        if current is None or preference(net) < preference(current):
            by_signature[(value, base_support[net])] = net

    # the cones to copy
    plan_cells = []
    plan_nets = {}
    realized = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"fix_net_{counter[0]}"

    for key in added:
        realized[patched_cells[patched_flops[key]][1]["QN"]] = ("new", new_net())

    def realize(net):
        if net in realized:
            return realized[net]
        value = (patched_signature[net], patched_support[net])
        inverse = (MASK ^ patched_signature[net], patched_support[net])
        if net in tainted:
            value = inverse = None
        if value in by_signature:
            result = ("base", by_signature[value])
        elif inverse in by_signature:
            output = new_net()
            counter[0] += 1
            plan_cells.append({"name": f"fix_{counter[0]}", "master": INVERTER,
                               "pins": {"A": ("base", by_signature[inverse]), "Y": ("new", output)}})
            result = ("new", output)
        else:
            cell_name, cell_pin = patched_driver[net]
            master, pins = patched_cells[cell_name]
            if liberty[master]["kind"] != "logic":
                raise ValueError(f"{net} is driven by {master} {cell_name}, which the base does not match")
            output = new_net()
            realized[net] = ("new", output)
            connections = {}
            for pin, pin_net in pins.items():
                if pin_net is None:
                    continue
                if liberty[master]["pins"][pin]["direction"] == "output":
                    connections[pin] = ("new", output) if pin == cell_pin else ("new", new_net())
                else:
                    connections[pin] = realize(pin_net)
            counter[0] += 1
            plan_cells.append({"name": f"fix_{counter[0]}", "master": master, "pins": connections,
                               "from": cell_name})
            result = ("new", output)
        realized[net] = result
        return result

    reconnect = []
    for key in changed:
        net = patched_cells[patched_flops[key]][1]["D"]
        reconnect.append({"register": base_names[base_flops[key]], "pin": "D", "net": realize(net)})
    new_flops = []
    for key in added:
        name = patched_flops[key]
        pins = patched_cells[name][1]
        new_flops.append({"name": name, "master": SCAN_FLOP, "D": realize(pins["D"]),
                          "QN": realized[pins["QN"]]})
    say(f"patch: {len(plan_cells)} logic cells and {len(new_flops)} flops to add, "
        f"{len(reconnect)} register inputs to reconnect")

    # Estimate of the cells touched, written before the change: the cells and flops to add, and the
    # base's cells that the new register inputs leave without a load, found by the same sweep on
    # the base's connectivity. Moves are none, and delay cells that the repair may add are extra.
    loads_left = {net: len(loads) for net, loads in base_loads.items()}
    released = [base_cells[base_names_key[item["register"]]][1]["D"] for item in reconnect]
    reused = [reference[1] for cell in plan_cells for pin, reference in cell["pins"].items()
              if reference[0] == "base"]
    reused += [item["net"][1] for item in reconnect if item["net"][0] == "base"]
    reused += [flop["D"][1] for flop in new_flops if flop["D"][0] == "base"]
    for net in reused:
        loads_left[net] = loads_left.get(net, 0) + 1
    dead = set()
    frontier = []
    for net in released:
        loads_left[net] -= 1
        frontier.append(net)
    while frontier:
        net = frontier.pop()
        if loads_left.get(net, 0) > 0 or net in base_output_nets or net not in base_driver:
            continue
        cell_name = base_driver[net][0]
        master, pins = base_cells[cell_name]
        if cell_name in dead or liberty[master]["kind"] != "logic" or master.startswith("TIE"):
            continue
        outputs = [pin_net for pin, pin_net in pins.items() if pin_net is not None
                   and liberty[master]["pins"].get(pin, {}).get("direction") == "output"]
        if any(loads_left.get(output, 0) > 0 or output in base_output_nets for output in outputs):
            continue
        dead.add(cell_name)
        for pin, pin_net in pins.items():
            if pin_net is not None and liberty[master]["pins"].get(pin, {}).get("direction") == "input":
                loads_left[pin_net] -= 1
                frontier.append(pin_net)
    estimate = len(plan_cells) + len(new_flops) + len(dead)
    say(f"estimate: {estimate} cells touched ({len(plan_cells) + len(new_flops)} added, {len(dead)} removed)")
    with open(os.path.join(out_dir, "estimate.txt"), "w") as handle:
        handle.write(f"estimate {estimate}\nadded {len(plan_cells) + len(new_flops)}\nremoved {len(dead)}\n")

    patch = {"cells": plan_cells, "flops": new_flops, "reconnect": reconnect,
             "changed": changed, "added": added}
    with open(os.path.join(out_dir, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)

main()
