#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed endpoints and new cones of a functional ECO
# ============================================================================
"""python3 eco_cones.py --tech TECH_TCL --released ROUTED.v --patched SYNTH.v
   --report estimate.rpt --changes changes.txt"""

import argparse
import random
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco_cones: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- technology
def tech_lists(path):
    tech = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(.*)$", line.strip())
        if match:
            tech[match.group(1)] = match.group(2).strip("{}").split()
    return tech


# ============================================================================
# Liberty
# ============================================================================

# Only the lines that give cells, pins, directions, functions and state
# groups are read. Each cell is one of: comb (every output has a function
# of its inputs), flop, gate (integrated clock gate) or box (a macro).
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.state = False
        self.clock_gate = False
        self.kind = "box"


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            text = line.strip()
            if text.startswith("cell") and "(" in text:
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                continue
            if cell is None:
                continue
            if text.startswith(("pin", "bus")) and "(" in text:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                continue
            if text.startswith("direction") and pin is not None:
                cell.direction[pin] = text.split(":")[1].strip(" ;\"")
            elif text.startswith("function") and pin is not None:
                cell.function[pin] = text.split(":", 1)[1].strip().strip(";").strip().strip("\"")
            elif re.match(r"(ff|latch|statetable)\s*\(", text):
                cell.state = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
    for cell in cells.values():
        outputs = [p for p, d in cell.direction.items() if d == "output"]
        if cell.clock_gate:
            cell.kind = "gate"
        elif cell.state:
            cell.kind = "flop"
        elif outputs and all(p in cell.function for p in outputs):
            cell.kind = "comb"
    return cells


# A Liberty function becomes a Python expression over bit vectors, with
# the mask M standing for all ones.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(text)
            value = f"({inner})"
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def expr_xor():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def expr_and():
        value = expr_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{expr_xor()})"
        return value

    def expr_or():
        value = expr_and()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{expr_and()})"
        return value

    code = expr_or()
    if position[0] != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v, M: {code}")


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    # Escaped names end at white space and may hold any character.
    escaped = {}

    def protect(match):
        key = f"@{len(escaped)}@"
        escaped[key] = match.group(1)
        return key + " "

    text = re.sub(r"\\(\S+)\s", protect, text)
    netlist = Netlist()
    widths = {}
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        words = statement.split()
        if words[0] in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            high, low = match.group(3), match.group(4)
            for name in match.group(5).split(","):
                name = clean(escaped.get(name.strip(), name.strip()))
                bits = [name] if high is None else [f"{name}[{i}]" for i in
                                                     range(int(high), int(low) - 1, -1 if int(high) >= int(low) else 1)]
                widths[name] = bits
                if words[0] == "input":
                    netlist.inputs += bits
                elif words[0] == "output":
                    netlist.outputs += bits
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(.+)$", statement)
            left = expand(match.group(1), escaped, widths)
            right = expand(match.group(2), escaped, widths)
            for a, b in zip(left, right):
                netlist.aliases[a] = b
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement)
        if not match:
            if statement.startswith("endmodule"):
                continue
            fail(f"{path}: statement not understood: {statement[:80]}")
        master = match.group(1)
        name = clean(escaped.get(match.group(2), match.group(2)))
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            pins[pin_match.group(1)] = expand(pin_match.group(2), escaped, widths)
        netlist.instances[name] = (master, pins)
    return netlist


def expand(expression, escaped, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = expression.strip("{} ").split(",")
        result = []
        for part in parts:
            result += expand(part, escaped, widths)
        return result
    match = re.match(r"(\d+)'b([01]+)$", expression)
    if match:
        return [f"'{bit}" for bit in match.group(2)]
    expression = re.sub(r"@\d+@\s*", lambda match: escaped[match.group(0).strip()], expression).strip()
    if " " in expression and not expression.startswith("@"):
        expression = expression.replace(" ", "")
    if expression in widths and len(widths[expression]) > 1:
        return list(widths[expression])
    match = re.match(r"(.+)\[(\d+):(\d+)\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
    return [clean(expression)]


# ---------------------------------------------------------------- connectivity
# Each pin list of a bus pin runs from the highest bit down.
def pin_bits(cell, pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets)]


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            connected = {}
            for pin, nets in pins.items():
                for bit, net in pin_bits(cell, pin, nets):
                    net = netlist.aliases.get(net, net)
                    connected[bit] = net
                    direction = self.direction(cell, pin)
                    if direction == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.pins[name] = connected
        for port in netlist.inputs:
            self.driver[port] = ("<port>", port)

    @staticmethod
    def direction(cell, pin):
        if cell is None:
            return "physical"
        return cell.direction.get(pin, "input")

    def master(self, name):
        return self.netlist.instances[name][0]

    def kind(self, name):
        cell = self.cells.get(self.master(name))
        return "physical" if cell is None else cell.kind

    def port_net(self, port):
        return self.netlist.aliases.get(port, port)


# Register names carry the kind of register that synthesis inferred
# ($_DFFE_PP_ and so on), which a changed enable alters.
def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


# ============================================================================
# Signatures
# ============================================================================

# Three blocks of random words: even, mostly ones and mostly zeros. A wide
# AND or OR has no entropy in the first block but some in another.
BLOCK = 2048
BIASES = (0.5, 0.875, 0.125)
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
MIN_ONES = 24


def random_word(generator):
    even = generator.getrandbits(BLOCK)
    ones = generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
    zeros = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
    return even | (ones << BLOCK) | (zeros << (2 * BLOCK))


def trusted(word):
    for index in range(len(BIASES)):
        ones = bin((word >> (index * BLOCK)) & ((1 << BLOCK) - 1)).count("1")
        if MIN_ONES <= ones <= BLOCK - MIN_ONES:
            return True
    return False


class Simulator:
    def __init__(self, design, variables, functions):
        self.design = design
        self.variables = variables
        self.functions = functions
        self.values = {}
        self.gated = {}

    # What the loads of a net see: a gated net shows its gate's output.
    def read(self, net):
        word = self.value(net)
        if net in self.gated:
            operation, other = self.gated[net]
            word = word & other if operation == "and" else word | other
        return word

    # Every state element's outputs are free variables: flops by register
    # name, clock gates and macros by instance and pin.
    def source(self, net):
        design = self.design
        if net in ("'0", "'1"):
            return 0 if net == "'0" else MASK
        name, pin = design.driver.get(net, (None, None))
        if name is None:
            return self.variables.get(("undriven", net))
        if name == "<port>":
            return self.variables.get(("port", pin))
        kind = design.kind(name)
        if kind == "flop":
            state = self.variables.get(("reg", register_key(name)))
            return state if pin == "Q" else MASK ^ state
        if kind in ("gate", "box"):
            return self.variables.get(("pin", name, pin))
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            found = self.source(top)
            if found is not None:
                self.values[top] = found
                stack.pop()
                continue
            name, pin = self.design.driver[top]
            cell = self.design.cells[self.design.master(name)]
            pending = [n for p, n in self.design.pins[name].items()
                       if cell.direction.get(re.sub(r"\[\d+\]$", "", p)) != "output" and n not in self.values]
            if pending:
                if len(stack) > 200000:
                    fail(f"combinational loop through {name}")
                stack += pending
                continue
            inputs = {p: self.read(n) for p, n in self.design.pins[name].items()
                      if cell.direction.get(p) != "output"}
            for out_pin, out_net in self.design.pins[name].items():
                if cell.direction.get(out_pin) == "output":
                    self.values[out_net] = self.functions[cell.name][out_pin](inputs, MASK)
            stack.pop()
        return self.values[net]


class Variables(dict):
    def __init__(self, seed):
        super().__init__()
        self.generator = random.Random(seed)

    def get(self, key, default=None):
        if key not in self:
            self[key] = random_word(self.generator)
        return self[key]


# P cells that a copy of a net's cone takes, stopping at trusted matches
def cone_cells(design, cells, net, by_signature, simulator, dependent, limit=100000):
    found = set()
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if simulator.value(current) in by_signature and current not in dependent:
            continue
        name, _ = design.driver.get(current, (None, None))
        if name is None or name == "<port>" or design.kind(name) != "comb":
            continue
        found.add(name)
        if len(found) > limit:
            break
        cell = cells[design.master(name)]
        for pin, in_net in design.pins[name].items():
            if cell.direction.get(pin) != "output":
                queue.append(in_net)
    return found


# ============================================================================
# Main
# ============================================================================

CLOCK_PINS = {"CLK", "clk", "GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--ignore-ports", default="scan_out*")
    args = parser.parse_args()

    tech = tech_lists(args.tech)
    cells = read_liberty(tech["lib_files_ss"])
    functions = {}
    for cell in cells.values():
        if cell.kind == "comb":
            functions[cell.name] = {pin: compile_function(text) for pin, text in cell.function.items()
                                    if cell.direction.get(pin) == "output"}

    released = Design(read_netlist(args.released), cells)
    patched = Design(read_netlist(args.patched), cells)
    for design, label in ((released, "released"), (patched, "patched")):
        unknown = {design.master(n) for n in design.netlist.instances
                   if design.master(n) not in cells and not re.match(r"(TAPCELL|FILLER|DECAP)", design.master(n))}
        if unknown:
            fail(f"{label} netlist uses cells without Liberty: {', '.join(sorted(unknown)[:5])}")

    variables = Variables(20261)
    released_sim = Simulator(released, variables, functions)
    patched_sim = Simulator(patched, variables, functions)

    # ---------------------------------------------------------------- released nets by signature
    # A signature names the released net that takes a cone's cut. Flop
    # outputs come first, then gates, then buffers, so a cut does not start
    # behind a hold buffer when the unbuffered net exists.
    def rank(net):
        name, _ = released.driver[net]
        if name == "<port>":
            return 0
        kind = released.kind(name)
        master = released.master(name)
        if kind == "flop":
            return 1
        if re.match(r"HB", master):
            return 4
        if re.match(r"BUF", master):
            return 3
        return 2

    by_signature = {}
    for net in released.driver:
        name, pin = released.driver[net]
        if name != "<port>" and (released.kind(name) not in ("comb", "flop", "box") or pin in CLOCK_PINS):
            continue
        word = released_sim.value(net)
        if not trusted(word):
            continue
        if word not in by_signature or rank(net) < rank(by_signature[word]):
            by_signature[word] = net

    released_regs = {}
    for name in released.netlist.instances:
        if released.kind(name) == "flop":
            released_regs[register_key(name)] = name

    # ---------------------------------------------------------------- endpoints
    def released_endpoint(kind, name, pin):
        if kind == "port":
            return released.port_net(name)
        if kind == "flop":
            flop = released_regs.get(register_key(name))
            return None if flop is None else released.pins[flop].get(pin)
        if name not in released.pins:
            return None
        return released.pins[name].get(pin)

    endpoints = []
    for name, pins in patched.pins.items():
        kind = patched.kind(name)
        if kind not in ("flop", "gate", "box"):
            continue
        cell = cells[patched.master(name)]
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if cell.direction.get(base, cell.direction.get(pin)) == "output" or pin in CLOCK_PINS:
                continue
            endpoints.append((kind, name, pin, net))
    ignored = re.compile("^" + args.ignore_ports.replace("*", ".*") + "$")
    for port in patched.netlist.outputs:
        if not ignored.match(port):
            endpoints.append(("port", port, "", patched.port_net(port)))

    # Nets that read a new register within the cycle. Random patterns miss
    # a change that shows only under a rare condition (a full compare that
    # matches, say), so such nets never count as equal to a released net,
    # and an endpoint on one has changed unless a gating now feeds it.
    new_dependent = set()
    queue = []
    for name in patched.netlist.instances:
        if patched.kind(name) == "flop" and register_key(name) not in released_regs:
            queue.append(patched.pins[name]["QN"])
    while queue:
        net = queue.pop()
        if net in new_dependent:
            continue
        new_dependent.add(net)
        for name, _ in patched.loads.get(net, []):
            if patched.kind(name) == "comb":
                cell = cells[patched.master(name)]
                for pin, out_net in patched.pins[name].items():
                    if cell.direction.get(pin) == "output":
                        queue.append(out_net)

    changed = []
    new_flops = []
    for kind, name, pin, net in endpoints:
        old_net = released_endpoint(kind, name, pin)
        if old_net is None:
            if kind != "flop":
                fail(f"{kind} {name} of the patched netlist is not in the released one")
            new_flops.append(name)
            changed.append((kind, name, pin, net, None))
            continue
        if patched_sim.value(net) != released_sim.value(old_net) or net in new_dependent:
            changed.append((kind, name, pin, net, old_net))

    # ---------------------------------------------------------------- gated nets
    # A change that gates a signal by a new register shows in the patched
    # netlist as a net equal to a released net ANDed or ORed with the
    # register. Gating that released net for all its loads then fixes every
    # endpoint behind it with one gate, where copying would rebuild all of
    # its fan-out. A gating is kept only if it fixes endpoints and breaks
    # none. Candidates are found by hashing each released net under each
    # gating.
    endpoint_of = defaultdict(list)
    status = {}
    distance = {}
    mended = set()
    index_of = {}
    for index, (kind, name, pin, net) in enumerate(endpoints):
        old_net = released_endpoint(kind, name, pin)
        if old_net is not None:
            endpoint_of[old_net].append(index)
            index_of[(kind, name, pin)] = index
            status[index] = patched_sim.value(net) == released_sim.read(old_net) and net not in new_dependent
            distance[index] = bin(patched_sim.value(net) ^ released_sim.read(old_net)).count("1")

    def fanout(net):
        found = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for name, _ in released.loads.get(current, []):
                if released.kind(name) != "comb":
                    continue
                cell = cells[released.master(name)]
                for pin, out_net in released.pins[name].items():
                    if cell.direction.get(pin) == "output" and out_net not in found:
                        found.add(out_net)
                        queue.append(out_net)
        return found

    released_nets = [net for net in by_signature.values() if released.driver[net][0] != "<port>"]
    gatings = []
    for name in new_flops:
        qn = patched_sim.value(patched.pins[name]["QN"])
        for operation in ("and", "or"):
            for inverted in (False, True):
                gatings.append((name, operation, inverted, (MASK ^ qn) if inverted else qn))

    # Gating signals are the new registers and the small new nets that the
    # changed cones read.
    targets = set()
    small = {}
    for kind, name, pin, net, old_net in changed:
        if old_net is None:
            continue
        targets.add(patched_sim.value(net))
        for cell_name in cone_cells(patched, cells, net, by_signature, patched_sim, new_dependent):
            cell = cells[patched.master(cell_name)]
            for out_pin, out_net in patched.pins[cell_name].items():
                if cell.direction.get(out_pin) == "output":
                    targets.add(patched_sim.value(out_net))
                    inner = cone_cells(patched, cells, out_net, by_signature, patched_sim, new_dependent, 3)
                    word = patched_sim.value(out_net)
                    if len(inner) <= 3 and trusted(word) and word not in small:
                        small[word] = out_net
    targets = {hash(word): word for word in targets}
    for word, net in small.items():
        for operation in ("and", "or"):
            gatings.append((net, operation, None, word))

    candidates = []
    for gating in gatings:
        _, operation, _, other = gating
        for net in released_nets:
            word = released_sim.value(net)
            gated = word & other if operation == "and" else word | other
            if gated != word and hash(gated) in targets and targets[hash(gated)] == gated:
                candidates.append((net, gating))

    applied = []
    for net, gating in candidates:
        if net in released_sim.gated:
            continue
        affected = fanout(net)
        saved = {n: released_sim.values[n] for n in affected if n != net and n in released_sim.values}
        for n in saved:
            del released_sim.values[n]
        released_sim.gated[net] = (gating[1], gating[3])
        # A gating stays if it breaks no endpoint and brings the changed ones
        # it reaches closer, counted in patterns, to their new functions.
        fixed = broken = closer = 0
        results = {}
        for affected_net in affected:
            for index in endpoint_of.get(affected_net, []):
                kind, name, pin, p_net = endpoints[index]
                word = patched_sim.value(p_net)
                now = released_sim.read(affected_net)
                results[index] = (word == now and (distance[index] > 0 or status[index]),
                                  bin(word ^ now).count("1"))
                fixed += word == now and distance[index] > 0
                broken += status[index] and word != now
                closer += distance[index] - results[index][1]
        if broken == 0 and (fixed > 0 or closer > 0) and all(
                results[index][1] <= distance[index] for index in results):
            reached = [index for index in results if results[index][1] < distance[index]]
            for index, (equal, apart) in results.items():
                if equal and distance[index] > 0:
                    mended.add(index)
                status[index] = equal
                distance[index] = apart
            applied.append((net, gating, fixed, reached))
            continue
        del released_sim.gated[net]
        for n in affected:
            if n != net:
                released_sim.values.pop(n, None)
        released_sim.values.update(saved)

    # A gating that only brought endpoints closer, none of which ended
    # equal, is taken back: those endpoints get copied cones anyway.
    kept = []
    for net, gating, fixed, reached in applied:
        if fixed > 0 or any(status[index] for index in reached):
            kept.append((net, gating, fixed))
            continue
        del released_sim.gated[net]
        for n in fanout(net):
            if n != net:
                released_sim.values.pop(n, None)
    applied = kept

    # An endpoint that reads a new register stays changed unless a gating
    # mended a difference that the patterns saw. One that differs only
    # under conditions the patterns never met gets its cone copied.
    changed = [item for item in changed if item[4] is None
               or patched_sim.value(item[3]) != released_sim.read(item[4])
               or (item[3] in new_dependent and index_of[item[:3]] not in mended)]

    # The gated nets' fan-out now reads other words, so the table of cut
    # points is built again, with each gate's output in it.
    def signatures():
        table = {}
        for net in released.driver:
            name, pin = released.driver[net]
            if name != "<port>" and (released.kind(name) not in ("comb", "flop", "box") or pin in CLOCK_PINS):
                continue
            word = released_sim.value(net)
            if trusted(word) and (word not in table or rank(net) < rank(table[word])):
                table[word] = net
        return table

    gated_name = {}
    if applied:
        by_signature = signatures()

    # ---------------------------------------------------------------- cones
    # A net of the patched netlist resolves to a released net of the same
    # trusted signature, else to a new net behind a copy of its driver.
    resolved = {}
    new_cells = {}
    new_nets = []
    order = []
    port_uses = set()

    def new_net():
        name = f"eco_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    # A gating signal must not read the fan-out of the net that it gates,
    # or the gate closes a loop. It is resolved apart, with that fan-out
    # barred as cut points.
    def resolve(net, barred=None, memo=None):
        memo = resolved if memo is None else memo
        if net in memo:
            return memo[net]
        word = patched_sim.value(net)
        if word in by_signature and net not in new_dependent and \
                (barred is None or by_signature[word] not in barred):
            memo[net] = by_signature[word]
            return memo[net]
        name, pin = patched.driver.get(net, (None, None))
        if name is None:
            fail(f"net {net} of the patched netlist has no driver")
        if name == "<port>":
            memo[net] = released.port_net(pin)
            port_uses.add(pin)
            return memo[net]
        kind = patched.kind(name)
        if kind == "flop":
            flop = released_regs.get(register_key(name))
            if flop is not None:
                out = "QN" if pin == "QN" else pin
                memo[net] = released.pins[flop].get(out)
                if memo[net] is None:
                    fail(f"released flop {flop} has no {out}")
                return memo[net]
            if name not in new_flops:
                fail(f"new flop {name} found behind a cone but not as an endpoint")
            memo[net] = new_net()
            return memo[net]
        if kind != "comb":
            fail(f"{kind} {name} drives {net}, which has no equal in the released netlist")
        cell = cells[patched.master(name)]
        for out_pin, out_net in patched.pins[name].items():
            if cell.direction.get(out_pin) == "output":
                memo[out_net] = new_net()
        copy = next_cell()
        connections = {}
        for in_pin, in_net in patched.pins[name].items():
            if cell.direction.get(in_pin) != "output":
                connections[in_pin] = resolve(in_net, barred, memo)
            else:
                connections[in_pin] = memo[in_net]
        order.append((copy, patched.master(name), name, connections))
        return memo[net]

    cell_count = [0]

    def next_cell():
        cell_count[0] += 1
        return f"eco_{cell_count[0] - 1}"

    # New flops first, so that cones that read them find their nets.
    for name in new_flops:
        resolved[patched.pins[name]["QN"]] = new_net()

    gating_cells = []
    for net, (flop, operation, inverted, _), fixed in applied:
        if inverted is None:
            barred = fanout(net) - {net}
            barred |= {gated[0] for source, gated in gated_name.items() if source in barred}
            memo = {patched.pins[name]["QN"]: resolved[patched.pins[name]["QN"]] for name in new_flops}
            other = resolve(flop, barred, memo)
        else:
            other = resolved[patched.pins[flop]["QN"]]
        if inverted:
            inverse = new_net()
            copy = next_cell()
            new_cells[f"inverse {net}"] = copy
            gating_cells.append((copy, "INVx1_ASAP7_75t_R", f"inverse of {flop}", {"A": other, "Y": inverse}))
            other = inverse
        output = new_net()
        copy = next_cell()
        new_cells[f"gating {net}"] = copy
        master = "AND2x2_ASAP7_75t_R" if operation == "and" else "OR2x2_ASAP7_75t_R"
        gating_cells.append((copy, master, f"gating of {net} by {flop}, {fixed} endpoints",
                             {"A": net, "B": other, "Y": output}))
        gated_name[net] = (output, copy)
        word = released_sim.read(net)
        if trusted(word):
            by_signature[word] = output
    # ---------------------------------------------------------------- rewiring
    # Where synthesis folded the change deep into a cone, the whole cone
    # would be copied. An endpoint whose new function is its old one under
    # one more gate (AND, OR or XOR with a net that is cheap to reach) gets
    # that gate instead, and its released cone stays.
    cone_memo = {}

    def cone(net, limit):
        if net in resolved or (patched_sim.value(net) in by_signature and net not in new_dependent):
            return set()
        name, _ = patched.driver.get(net, (None, None))
        if name is None or name == "<port>" or patched.kind(name) == "flop":
            return set()
        if patched.kind(name) != "comb":
            return None
        if name in cone_memo:
            return cone_memo[name]
        cells = {name}
        cell = cells_of[patched.master(name)]
        for in_pin, in_net in patched.pins[name].items():
            if cell.direction.get(in_pin) == "output":
                continue
            inner = cone(in_net, limit)
            if inner is None:
                return None
            cells |= inner
            if len(cells) > limit:
                return None
        cone_memo[name] = cells
        return cells

    cells_of = cells
    candidates = {}
    for net in patched.driver:
        word = patched_sim.value(net)
        if trusted(word) and word not in candidates:
            candidates[word] = net

    def rewire(net, old_net):
        full = cone(net, 10 ** 9)
        full = len(full) if full is not None else 10 ** 9
        new_word = patched_sim.value(net)
        old_word = released_sim.read(old_net)
        best = None
        tries = []
        if (new_word ^ old_word) in candidates:
            tries.append(("XOR2x2_ASAP7_75t_R", candidates[new_word ^ old_word]))
        if new_word & ~old_word & MASK == 0:
            for word, other in candidates.items():
                if word & old_word == new_word:
                    tries.append(("AND2x2_ASAP7_75t_R", other))
        if old_word & ~new_word & MASK == 0:
            for word, other in candidates.items():
                if word | old_word == new_word:
                    tries.append(("OR2x2_ASAP7_75t_R", other))
        for master, other in tries:
            inner = cone(other, 8)
            if inner is None:
                continue
            cost = 1 + len(inner)
            if cost < full and (best is None or cost < best[0]):
                best = (cost, master, other)
        return best, full

    rewired = []
    full_cost = 0
    endpoint_nets = []
    for kind, name, pin, net, old_net in changed:
        if old_net is not None and patched_sim.value(net) != released_sim.read(old_net):
            best, full = rewire(net, old_net)
            full_cost += full
            if best is not None:
                cost, master, other = best
                output = new_net()
                copy = next_cell()
                new_cells[f"rewire {name} {pin}"] = copy
                order.append((copy, master, f"rewire of {name} {pin}",
                              {"A": gated_name.get(old_net, (old_net,))[0], "B": resolve(other), "Y": output}))
                rewired.append(name)
                endpoint_nets.append((kind, name, pin, output, old_net))
                continue
        endpoint_nets.append((kind, name, pin, resolve(net), old_net))

    # ---------------------------------------------------------------- clocks of new flops
    def clock_source(net):
        for _ in range(64):
            name, pin = patched.driver.get(net, (None, None))
            if name is None:
                return ("none", net)
            if name == "<port>":
                return ("port", pin)
            if patched.kind(name) == "gate":
                return ("gate", name)
            master = patched.master(name)
            if not re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master):
                return ("cell", name)
            net = patched.pins[name]["A"]
        return ("none", net)

    # ---------------------------------------------------------------- report
    flops = len(new_flops)
    gates = len(order) + len(gating_cells)
    with open(args.report, "w") as out:
        out.write(f"eco_estimate: {flops + gates} cells ({flops} flip-flops, {gates} gates) "
                  f"for {len(changed)} changed endpoints\n")
        out.write(f"# released {args.released}: {len(released.netlist.instances)} instances\n")
        out.write(f"# patched  {args.patched}: {len(patched.netlist.instances)} instances\n")
        out.write(f"# {len(by_signature)} released nets with trusted signatures of {WIDTH} patterns\n")
        out.write(f"# {len(applied)} released nets gated by a new register, fixing "
                  f"{sum(item[2] for item in applied)} endpoints\n")
        out.write(f"# {len(rewired)} endpoints take one gate on their released logic; copying their whole "
                  f"new cones would take {full_cost} gates\n")
        for kind, name, pin, net, old_net in endpoint_nets:
            what = "new" if old_net is None else f"was {old_net}"
            out.write(f"endpoint {kind:4} {name} {pin} -> {net} ({what})\n")
        for name in new_flops:
            out.write(f"flop {name} {patched.master(name)}\n")
        for copy, master, origin, _ in gating_cells + order:
            out.write(f"gate {copy} {master} from {origin}\n")
    print(open(args.report).readline().strip())

    # ---------------------------------------------------------------- changes for the layout
    with open(args.changes, "w") as out:
        out.write(f"# Written by eco_cones.py from {args.patched} against {args.released}\n")
        for net in new_nets:
            out.write(f"net {net}\n")
        for name in new_flops:
            master = patched.master(name)
            match = re.match(r"DFFHQNx([123])_ASAP7_75t_(\w+)$", master)
            if not match:
                fail(f"new flop {name} is a {master}, which has no scan twin here")
            source_kind, source = clock_source(patched.pins[name]["CLK"])
            if source_kind not in ("gate", "port"):
                fail(f"new flop {name} is clocked from {source_kind} {source}")
            if source_kind == "gate" and source not in released.pins:
                fail(f"clock gate {source} of new flop {name} is not in the released netlist")
            out.write(f"flop {name} SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)} "
                      f"D {resolved.get(patched.pins[name]['D'], '-')} QN {resolved[patched.pins[name]['QN']]} "
                      f"clock {source_kind} {source}\n")
        for copy, master, origin, connections in gating_cells:
            words = " ".join(f"{pin} {net}" for pin, net in connections.items())
            out.write(f"cell {copy} {master} {words}\n")
        for net, (output, copy) in gated_name.items():
            out.write(f"move {net} {output} {copy}\n")
        for copy, master, origin, connections in order:
            words = " ".join(f"{pin} {net}" for pin, net in connections.items())
            out.write(f"cell {copy} {master} {words}\n")
        for kind, name, pin, net, old_net in endpoint_nets:
            if old_net is None:
                continue
            if kind == "port":
                out.write(f"port {name} {net}\n")
            else:
                target = released_regs[register_key(name)] if kind == "flop" else name
                out.write(f"pin {target} {pin} {net}\n")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
