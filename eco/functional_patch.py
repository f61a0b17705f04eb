#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 64                     # 4096 simulated bits a net
BALANCED_WORDS = 32            # the first half drives every leaf at one half
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_PORTS = re.compile(r"^scan_(in|out|en)\b")
INVERTER = "INVx1_ASAP7_75t_R"
MUX_CELL = "AO22x1_ASAP7_75t_R"
TIE_CELLS = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}


def fail(message):
    print(f"functional_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name: direction
        self.functions = {}     # output: function text
        self.clocks = set()
        self.flop = None        # (IQ name, IQN name)
        self.next_state = None
        self.gate = False

    def inverts(self, pin):
        """Whether a flop output gives the complement of the data it took."""
        state, complement = self.flop
        take = eval("lambda v: " + compile_function(self.next_state), {"ONES": ONES, "ZEROS": ZEROS})
        values = defaultdict(lambda: ZEROS)
        values["D"] = ONES
        stored_inverted = not take(values)[0]
        function = self.functions.get(pin, "").strip()
        if function not in (state, complement):
            fail(f"{self.name}/{pin} gives {function}, not {state} or {complement}")
        return stored_inverted != (function == complement)


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP_HEAD = re.compile(r"(\w+)\s*\((.*)\)\s*$", re.S)
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*$", re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", liberty_text(path), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        chunk = ""
        for part in re.split(r"([{};])", text):
            if part == "{":
                head = GROUP_HEAD.match(chunk.strip())
                kind, name = (head.group(1), head.group(2).replace('"', "").strip()) if head else (chunk.strip(), "")
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                    cell.pins.setdefault(pin, None)
                elif kind == "ff" and cell is not None:
                    iq, _, iqn = name.partition(",")
                    cell.flop = (iq.strip(), iqn.strip())
                elif kind == "latch" and cell is not None:
                    cell.gate = True
            elif part == "}":
                if stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    if kind == "cell":
                        cell = None
            elif part == ";":
                attribute = ATTRIBUTE.match(chunk.strip()) if ":" in chunk else None
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    if stack and stack[-1] == "ff" and key == "next_state":
                        cell.next_state = value
                    elif pin is None:
                        if key == "clock_gating_integrated_cell":
                            cell.gate = True
                    elif len(stack) == 3:
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
            else:
                chunk = part
                continue
            chunk = ""
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_function(text, smt=False):
    """Liberty function to a Python expression over inputs named v['PIN'],
    or to an SMT-LIB term with {PIN} in place of each input."""
    if smt:
        unary, binary = "(not {})", {"&": "(and {} {})", "|": "(or {} {})", "^": "(xor {} {})"}
        variable, constants = "{{{}}}", {"1": "true", "0": "false"}
    else:
        unary, binary = "(~{})", {"&": "({} & {})", "|": "({} | {})", "^": "({} ^ {})"}
        variable, constants = "v[{!r}]", {"1": "ONES", "0": "ZEROS"}
    tokens = []
    for name, const, op in TOKEN.findall(text):
        if name:
            tokens.append(("id", name))
        elif const:
            tokens.append(("const", const))
        elif op.strip():
            tokens.append(("op", op))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = unary.format(primary())
        elif kind == "op" and value == "(":
            result = expr_or()
            if take() != ("op", ")"):
                raise ValueError(text)
        elif kind == "id":
            result = variable.format(value)
        elif kind == "const":
            result = constants[value]
        else:
            raise ValueError(text)
        while peek() == ("op", "'"):
            take()
            result = unary.format(result)
        return result

    def term():
        result = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                result = binary["&"].format(result, primary())
            elif kind in ("id", "const") or (kind == "op" and value in "!("):
                result = binary["&"].format(result, primary())
            else:
                return result

    def expr_xor():
        result = term()
        while peek() == ("op", "^"):
            take()
            result = binary["^"].format(result, term())
        return result

    def expr_or():
        result = expr_xor()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = binary["|"].format(result, expr_xor())
        return result

    source = expr_or()
    if position != len(tokens):
        raise ValueError(text)
    return source


# NETLIST

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins        # pin bit name: net name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}
        self.read(path)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for item in split_top(expression[1:-1]):
                result.extend(self.bits(item))
            return result
        if expression.startswith("\\"):
            return [expression[1:].split()[0]]
        constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        select = re.match(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]$", expression)
        if select:
            name, high, low = select.group(1), int(select.group(2)), select.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= int(low) else 1
            return [f"{name}[{bit}]" for bit in range(high, int(low) + step, step)]
        if expression in self.buses:
            high, low = self.buses[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module"):]
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or statement == "endmodule" or SKIPPED_MASTERS.match(statement):
                continue
            head = re.match(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if head:
                kind = head.group(1)
                for name in head.group(4).split(","):
                    name = name.strip().lstrip("\\").strip()
                    if not name:
                        continue
                    if head.group(2) is not None:
                        high, low = int(head.group(2)), int(head.group(3))
                        self.buses[name] = (high, low)
                        step = -1 if high >= low else 1
                        names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        names = [name]
                    if kind == "input":
                        self.inputs.extend(names)
                    elif kind == "output":
                        self.outputs.extend(names)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    name = f"assign${len(self.instances)}"
                    self.instances[name] = Instance(name, "$assign", {"A": source, "Y": target})
                continue
            if statement.startswith("endmodule"):
                break
            found = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            if SKIPPED_MASTERS.match(master):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name] = Instance(name, master, pins)


def split_top(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current)
    return items


# PROOF
# Simulation finds differences, and a solver proves equality where the
# structures differ: a wide decode that changed can look equal on random
# values alone.

class Solver:
    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.leaves = {}
        self.count = 0
        self.queries = defaultdict(int)
        self.send("(set-option :print-success false)")
        self.send("(set-option :timeout 30000)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf(self, name, inverted):
        if name not in self.leaves:
            self.leaves[name] = f"l{len(self.leaves)}"
            self.send(f"(declare-const {self.leaves[name]} Bool)")
        return f"(not {self.leaves[name]})" if inverted else self.leaves[name]

    def define(self, term):
        self.count += 1
        self.send(f"(define-fun t{self.count} () Bool {term})")
        return f"t{self.count}"

    def equal(self, first, second, care="true"):
        """True only where the two terms are proved equal wherever care holds."""
        self.send(f"(push 1)\n(assert (and {care} (not (= {first} {second}))))\n(check-sat)\n(pop 1)\n(echo \"done\")")
        self.process.stdin.flush()
        answers = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                fail("the solver stopped")
            line = line.strip()
            if line == "done":
                break
            answers.append(line)
        if any(answer.startswith("(error") for answer in answers):
            fail(f"solver: {' '.join(answers)}")
        answer = answers[-1] if answers else "none"
        self.queries[answer] += 1
        return answer == "unsat"


# MODEL
# Each netlist as nets with a driver, leaves and cones, simulated on random
# leaf values seeded by the leaf's name, so that equal functions of the
# three netlists get equal signatures whatever their structure.

def leaf_signature(name):
    seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
    generator = np.random.default_rng(seed)
    balanced = generator.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, size=WORDS, dtype=np.uint64)
    # The second half is drawn at a bias of 1/8, then 7/8, alike for every
    # leaf, so that wide decodes of mostly equal bits are exercised.
    low = balanced & generator.integers(0, 2**63, size=WORDS, dtype=np.uint64) & \
        generator.integers(0, 2**63, size=WORDS, dtype=np.uint64)
    high = ~low
    pick = np.arange(WORDS) >= (BALANCED_WORDS + WORDS) // 2
    biased = np.where(pick, high, low)
    return np.concatenate([balanced[:BALANCED_WORDS], biased[BALANCED_WORDS:]]).astype(np.uint64)


ZEROS = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZEROS


class Model:
    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.driver = {}            # net: (instance, pin)
        self.loads = defaultdict(list)
        self.registers = {}         # name: instance
        self.gates = {}             # name: instance
        self.boxes = {}             # name: instance
        self.combinational = {}
        for name, inst in netlist.instances.items():
            cell = cells.get(inst.master)
            if inst.master == "$assign":
                kind = "comb"
            elif cell is None:
                fail(f"{netlist.path}: no Liberty cell {inst.master} for {name}")
            elif cell.gate:
                kind = "gate"
            elif cell.flop:
                kind = "flop"
            elif cell.functions and all(self.direction(inst, pin) != "output" or
                                        base(pin) in cell.functions for pin in inst.pins):
                kind = "comb"
            else:
                kind = "box"
            inst.kind = kind
            {"flop": self.registers, "gate": self.gates, "box": self.boxes, "comb": self.combinational}[kind][name] = inst
            for pin, net in inst.pins.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(inst, pin) == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.signature = {}
        self.key = {}
        self.terms = {}
        self.simulate()

    def direction(self, inst, pin):
        if inst.master == "$assign":
            return "output" if pin == "Y" else "input"
        return self.cells[inst.master].pins.get(base(pin))

    def leaf(self, net):
        """Signature of a net that no combinational cell drives."""
        if net == "1'b0" or net == "scan_en" and net not in self.driver:
            return ZEROS, intern(("const", 0))
        if net == "1'b1":
            return ONES, intern(("const", 1))
        if net not in self.driver:
            return leaf_signature("port:" + net), intern(("leaf", "port:" + net))
        inst, pin = self.driver[net]
        if inst.kind == "flop":
            state = leaf_signature("reg:" + inst.name)
            key = intern(("leaf", "reg:" + inst.name))
            if self.cells[inst.master].inverts(pin):
                return ~state, invert(key)
            return state, key
        if inst.kind == "gate":
            return leaf_signature("gclk:" + inst.name), intern(("leaf", "gclk:" + inst.name))
        return leaf_signature(f"box:{inst.name}/{pin}"), intern(("leaf", f"box:{inst.name}/{pin}"))

    def simulate(self):
        pending = {}
        ready = []
        for name, inst in self.combinational.items():
            inputs = [net for pin, net in inst.pins.items() if self.direction(inst, pin) != "output"]
            count = sum(1 for net in inputs if net in self.driver and self.driver[net][0].kind == "comb")
            pending[name] = count
            if count == 0:
                ready.append(inst)
        functions = {}
        while ready:
            inst = ready.pop()
            values = {}
            inputs = {}
            for pin, net in inst.pins.items():
                if self.direction(inst, pin) == "output":
                    continue
                if net not in self.signature:
                    self.signature[net], self.key[net] = self.leaf(net)
                values[pin] = self.signature[net]
                inputs[pin] = self.key[net]
            for pin, net in inst.pins.items():
                if self.direction(inst, pin) != "output":
                    continue
                text = "A" if inst.master == "$assign" else self.cells[inst.master].functions[base(pin)]
                if text not in functions:
                    functions[text] = eval("lambda v: " + compile_function(text),
                                           {"ONES": ONES, "ZEROS": ZEROS})
                self.signature[net] = functions[text](values)
                self.key[net] = structure(text, inputs)
                for load, _ in self.loads.get(net, []):
                    if load.kind == "comb":
                        pending[load.name] -= 1
                        if pending[load.name] == 0:
                            ready.append(load)
        left = [name for name, count in pending.items() if count > 0]
        if left:
            fail(f"{self.label}: {len(left)} cells on combinational loops, such as {left[0]}")
        for net in list(self.driver) + list(self.loads):
            self.net_signature(net)

    def cone(self, net, limit=4000):
        """Nets of a net's combinational fan-in, with their depth."""
        depth = {net: 0}
        frontier = [net]
        while frontier and len(depth) < limit:
            following = []
            for current in frontier:
                driver = self.driver.get(current)
                if driver is None or driver[0].kind != "comb":
                    continue
                inst = driver[0]
                for pin, other in inst.pins.items():
                    if self.direction(inst, pin) != "output" and other not in depth:
                        depth[other] = depth[current] + 1
                        following.append(other)
            frontier = following
        return depth

    def term(self, net, solver):
        """Solver term of a net, its cone defined on the way."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.terms:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0].kind != "comb":
                self.terms[current] = self.leaf_term(current, solver)
                stack.pop()
                continue
            inst, pin = driver
            inputs = {p: n for p, n in inst.pins.items() if self.direction(inst, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.terms]
            if missing:
                stack.extend(missing)
                continue
            text = "A" if inst.master == "$assign" else self.cells[inst.master].functions[base(pin)]
            source = compile_function(text, smt=True).format_map({p: self.terms[n] for p, n in inputs.items()})
            self.terms[current] = solver.define(source)
            stack.pop()
        return self.terms[net]

    def leaf_term(self, net, solver):
        if net == "1'b0" or net == "scan_en" and net not in self.driver:
            return "false"
        if net == "1'b1":
            return "true"
        if net not in self.driver:
            return solver.leaf("port:" + net, False)
        inst, pin = self.driver[net]
        if inst.kind == "flop":
            return solver.leaf("reg:" + inst.name, self.cells[inst.master].inverts(pin))
        if inst.kind == "gate":
            return solver.leaf("gclk:" + inst.name, False)
        return solver.leaf(f"box:{inst.name}/{pin}", False)

    def net_signature(self, net):
        if net not in self.signature:
            self.signature[net], self.key[net] = self.leaf(net)
        return self.signature[net]

    def net_key(self, net):
        self.net_signature(net)
        return self.key[net]

    def clock_of(self, net):
        """Root port and clock gate of a clock pin's net, through buffers and inverters."""
        gate = None
        seen = 0
        while net in self.driver:
            inst, _ = self.driver[net]
            if inst.kind == "gate":
                if gate is None:
                    gate = inst.name
                net = inst.pins["CLK"]
            elif inst.kind == "comb":
                inputs = [n for p, n in inst.pins.items() if self.direction(inst, p) != "output"]
                if len(inputs) != 1:
                    fail(f"{self.label}: clock net {net} is driven by {inst.name} ({inst.master})")
                net = inputs[0]
            else:
                fail(f"{self.label}: clock net {net} is driven by {inst.name} ({inst.master})")
            seen += 1
            if seen > 100:
                fail(f"{self.label}: clock net {net} loops")
        return net, gate


def base(pin):
    return pin.split("[")[0]


# Structural keys are numbers, shared by the three netlists.
KEYS = {}
KEY_ITEMS = []


def intern(item):
    if item not in KEYS:
        KEYS[item] = len(KEY_ITEMS)
        KEY_ITEMS.append(item)
    return KEYS[item]


def invert(key):
    item = KEY_ITEMS[key]
    if item[0] == "not":
        return item[1]
    if item[0] == "const":
        return intern(("const", 1 - item[1]))
    return intern(("not", key))


def structure(text, inputs):
    """Structural key of a cell output: buffers vanish, inverter pairs cancel."""
    simple = text.replace(" ", "").strip("()")
    if simple in inputs:
        return inputs[simple]
    if simple.startswith("!") and simple[1:] in inputs:
        return invert(inputs[simple[1:]])
    return intern(("cell", text.replace(" ", ""), tuple(sorted(inputs.items()))))


# PATCH

def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def net_name(name):
    return "{" + name + "}" if re.search(r"[^\w]", name) else name


class Patch:
    def __init__(self, new, database, old_names, cells, solver):
        self.new = new
        self.database = database
        self.cells = cells
        self.solver = solver
        self.cone = {}                  # database net: depth under the root being patched
        self.commands = []
        self.created = []               # (name, master)
        self.resolved = {}              # new net: database net
        self.reused = {}
        self.ambiguous = {}
        self.count = 0
        self.ties = {}
        self.clocked = []               # (register, clock port)
        self.added = set()
        self.pending_registers = []
        self.rewired = []               # old nets that lost a load
        by_signature = defaultdict(list)
        for net, signature in database.signature.items():
            if net in database.driver or net.startswith("1'b"):
                by_signature[signature.tobytes()].append(net)
        self.by_signature = by_signature
        self.old_names = old_names
        self.unusable = set()
        for net in list(database.signature):
            if net in database.netlist.inputs or net in database.netlist.outputs:
                self.unusable.add(net)
            for inst, pin in database.loads.get(net, []):
                if base(pin) in cells.get(inst.master, Cell("")).clocks or inst.kind == "gate" and pin == "CLK":
                    self.unusable.add(net)
            driver = database.driver.get(net)
            if driver and driver[0].kind == "gate":
                self.unusable.add(net)

    def name(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def candidates(self, net, inverted):
        """Database net equal to a new net, or to its complement: the one
        nearest the root in the root's old cone (which keeps the hold
        buffers of its inputs), else one of the old netlist's nets."""
        signature = self.new.net_signature(net)
        key = self.new.net_key(net)
        if inverted:
            signature, key = ~signature, invert(key)
        found = [other for other in self.by_signature.get(signature.tobytes(), []) if other not in self.unusable]
        found.sort(key=lambda other: (self.database.key.get(other) != key, other not in self.cone,
                                      self.cone.get(other, 0), other not in self.old_names,
                                      len(self.database.loads.get(other, [])), other))
        originals = {other for other in found if other in self.old_names}
        if len(originals) > 1:
            self.ambiguous[net] = sorted(originals)
        tries = 0
        for other in found:
            if self.database.key.get(other) == key:
                return other
            if tries == 4:
                break
            tries += 1
            term = self.new.term(net, self.solver)
            if self.solver.equal(f"(not {term})" if inverted else term, self.database.term(other, self.solver)):
                return other
        return None

    def tie(self, value):
        name = self.name("tie")
        master, pin = TIE_CELLS[value]
        net = self.name("net")
        self.commands.append(f"make_instance {name} {master}")
        self.commands.append(f"make_net {net}")
        self.commands.append(f"connect_pin {net} {name}/{pin}")
        self.created.append((name, master))
        return net

    def resolve(self, net):
        """Database net equal to a new netlist's net, made where none exists."""
        if net in self.resolved:
            return self.resolved[net]
        if net in ("1'b0", "1'b1"):
            return self.tie(int(net[-1]))
        key = self.new.net_key(net)
        found = self.candidates(net, False)
        if found is None and KEY_ITEMS[key][0] == "const":
            found = self.tie(KEY_ITEMS[key][1])
        if found is not None:
            self.resolved[net] = found
            self.reused[net] = found
            return found
        complement = self.candidates(net, True)
        if complement is not None:
            name = self.name("cell")
            result = self.name("net")
            self.commands.append(f"make_instance {name} {INVERTER}")
            self.commands.append(f"make_net {result}")
            self.commands.append(f"connect_pin {net_name(complement)} {name}/A")
            self.commands.append(f"connect_pin {result} {name}/Y")
            self.created.append((name, INVERTER))
            self.resolved[net] = result
            self.reused[f"{net}$complement"] = complement
            return result
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f"new net {net} has no driver and no equal in the database")
        inst, pin = driver
        if inst.kind == "flop":
            if inst.name in self.database.registers:
                fail(f"register {inst.name}/{pin}: no database net carries its output")
            self.add_register(inst)
            return self.resolved[net]
        if inst.kind != "comb":
            fail(f"new net {net} is driven by {inst.name} ({inst.master}), which the database lacks")
        return self.copy(inst)[net]

    def copy(self, inst):
        name = self.name("cell")
        master = "BUFx2_ASAP7_75t_R" if inst.master == "$assign" else inst.master
        outputs = {}
        connections = []
        for pin, net in sorted(inst.pins.items()):
            if self.new.direction(inst, pin) == "output":
                result = self.name("net")
                outputs[net] = result
                self.resolved[net] = result
                self.commands.append(f"make_net {result}")
                connections.append((result, pin))
        for pin, net in sorted(inst.pins.items()):
            if self.new.direction(inst, pin) != "output":
                connections.append((self.resolve(net), pin))
        self.commands.append(f"make_instance {name} {master}")
        self.created.append((name, master))
        for net, pin in connections:
            self.commands.append(f"connect_pin {net_name(net)} {name}/{pin}")
        return outputs

    def add_register(self, inst):
        if inst.name in self.added:
            return
        self.added.add(inst.name)
        self.commands.append(f"make_instance {tcl_name(inst.name)} {inst.master}")
        self.created.append((inst.name, inst.master))
        for pin, net in sorted(inst.pins.items()):
            if self.new.direction(inst, pin) == "output":
                result = self.name("net")
                self.resolved[net] = result
                self.commands.append(f"make_net {result}")
                self.commands.append(f"connect_pin {result} {tcl_name(inst.name + '/' + pin)}")
        self.pending_registers.append(inst)

    def rewire(self, pin_path, old_net, new_net):
        if old_net == new_net:
            return
        if old_net is not None:
            self.commands.append(f"disconnect_pin {net_name(old_net)} {tcl_name(pin_path)}")
            self.rewired.append(old_net)
        self.commands.append(f"connect_pin {net_name(new_net)} {tcl_name(pin_path)}")


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist")
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True, help="text report")
    args = parser.parse_args()

    cells = read_liberty(args.libs.split())
    print(f"liberty: {len(cells)} cells")
    for name in (INVERTER, MUX_CELL, TIE_CELLS[0][0], TIE_CELLS[1][0]):
        if name not in cells:
            fail(f"no Liberty cell {name}")
    old_netlist, new_netlist, database_netlist = (Netlist(path) for path in (args.old, args.new, args.database))

    # RENAMED REGISTERS
    # Synthesis names a register by its RTL name and the kind of flop that
    # it inferred. A register whose kind changed keeps its database instance
    # under the new name.
    def flops(netlist):
        return {name for name, inst in netlist.instances.items()
                if inst.master in cells and cells[inst.master].flop}

    new_flops, database_flops = flops(new_netlist), flops(database_netlist)
    stems = defaultdict(list)
    for name in database_flops - new_flops:
        stems[name.split("$")[0]].append(name)
    renamed = {}
    for name in sorted(new_flops - database_flops):
        if len(stems.get(name.split("$")[0], [])) == 1:
            renamed[stems[name.split("$")[0]][0]] = name
    for old_name, new_name in renamed.items():
        inst = database_netlist.instances.pop(old_name)
        inst.name = new_name
        database_netlist.instances[new_name] = inst

    old = Model(old_netlist, cells, "old")
    new = Model(new_netlist, cells, "new")
    database = Model(database_netlist, cells, "database")
    for model in (old, new, database):
        print(f"{model.label}: {len(model.registers)} registers, {len(model.gates)} clock gates, "
              f"{len(model.combinational)} gates, {len(model.boxes)} blocks")

    report = []
    problems = []

    # REGISTER POLARITY
    for name, inst in new.registers.items():
        if name not in database.registers:
            continue
        other = database.registers[name]
        new_pins = {cells[inst.master].functions.get(p) for p in inst.pins if new.direction(inst, p) == "output"}
        db_pins = {cells[other.master].functions.get(p) for p in other.pins if database.direction(other, p) == "output"}
        if new_pins != db_pins:
            problems.append(f"register {name}: outputs {sorted(new_pins)} against {sorted(db_pins)} in the database")

    # CLOCK GATES
    def gated(model):
        groups = defaultdict(set)
        domains = {}
        for name, inst in model.registers.items():
            clock = next((net for pin, net in inst.pins.items() if base(pin) in cells[inst.master].clocks), None)
            if clock is None:
                fail(f"{model.label}: register {name} has no clock")
            root, gate = model.clock_of(clock)
            domains[name] = (root, gate)
            if gate:
                groups[gate].add(name)
        return groups, domains

    new_groups, new_domains = gated(new)
    db_groups, db_domains = gated(database)
    # Inferred gates are numbered afresh by each synthesis, so gates pair by
    # the registers that they clock, and by name only where that fails.
    gate_pair = {}
    for gate in new.gates:
        members = new_groups.get(gate, set())
        best = max(db_groups, key=lambda other: len(db_groups[other] & members), default=None)
        if best and members and len(db_groups[best] & members) * 2 >= len(members):
            gate_pair[gate] = best
        elif gate in database.gates and not (members and database.gates.get(gate) and db_groups.get(gate)):
            gate_pair[gate] = gate
    taken = defaultdict(list)
    for gate, other in gate_pair.items():
        taken[other].append(gate)
    for other, gates in taken.items():
        gates.sort(key=lambda gate: (gate != other, -len(db_groups[other] & new_groups.get(gate, set())), gate))
        for gate in gates[1:]:
            del gate_pair[gate]

    # A database gate left without a pair takes the enable of the one new
    # gate that all its registers sit behind, so that they keep their clock.
    pairs = sorted(gate_pair.items())
    paired = set(gate_pair.values())
    for other, members in sorted(db_groups.items()):
        if other in paired:
            continue
        behind = {new_domains[name][1] for name in members if name in new_domains}
        if len(behind) == 1 and None not in behind:
            pairs.append((behind.pop(), other))

    # ROOTS
    # Clock gate enables, register data pins, outputs and block inputs of
    # the new netlist, each against the database pin that stands for it.
    solver = Solver()
    patch = Patch(new, database, set(old.signature) | set(old.driver), cells, solver)
    for old_name, new_name in sorted(renamed.items()):
        patch.commands.append(f"[[ord::get_db_block] findInst {tcl_name(old_name)}] rename {tcl_name(new_name)}")
    roots = []                              # (label, new net, database pin path, database net)

    compared = defaultdict(int)

    def changed(new_net, db_net, care=None):
        """Whether a database net differs from a new net, where a new net care holds."""
        if db_net is None:
            compared["new"] += 1
            return True
        if new.net_key(new_net) == database.net_key(db_net):
            compared["equal in structure"] += 1
            return False
        difference = new.net_signature(new_net) ^ database.net_signature(db_net)
        if care is not None:
            difference &= new.net_signature(care)
        if difference.any():
            compared["changed in simulation"] += 1
            return True
        if solver.equal(new.term(new_net, solver), database.term(db_net, solver),
                        new.term(care, solver) if care is not None else "true"):
            compared["proved equal"] += 1
            return False
        compared["changed by proof"] += 1
        return True

    # A register whose new gate pairs with another database gate stays where
    # it is if that gate's enable, once patched, equals its new gate's.
    gate_of = {other: gate for gate, other in pairs}
    enables_equal = {}

    def same_enable(gate, db_gate):
        if gate is None or db_gate is None:
            return False
        if (gate, db_gate) not in enables_equal:
            enable = new.gates[gate].pins["ENA"]
            if db_gate in gate_of:
                other = new.gates[gate_of[db_gate]].pins["ENA"]
                equal = new.net_key(enable) == new.net_key(other) or \
                    np.array_equal(new.net_signature(enable), new.net_signature(other)) and \
                    solver.equal(new.term(enable, solver), new.term(other, solver))
            else:
                equal = not changed(enable, database.gates[db_gate].pins.get("ENA"))
            enables_equal[(gate, db_gate)] = equal
        return enables_equal[(gate, db_gate)]

    for gate, other in pairs:
        new_enable = new.gates[gate].pins["ENA"]
        db_enable = database.gates[other].pins.get("ENA")
        if changed(new_enable, db_enable):
            roots.append((f"clock gate {other} enable", new_enable, f"{other}/ENA", db_enable))

    for name, inst in sorted(new.registers.items()):
        if name not in database.registers:
            continue
        db_inst = database.registers[name]
        root, gate = new_domains[name]
        db_root, db_gate = db_domains[name]
        if db_root != root:
            problems.append(f"register {name} moves from {db_root} to {root}")
        data = inst.pins["D"]
        if (gate_pair.get(gate) if gate else None) == db_gate or gate and gate_of.get(db_gate) == gate or \
                same_enable(gate, db_gate):
            # Behind a gate only the data that the enable lets through counts.
            care = new.gates[gate].pins["ENA"] if gate else None
            if changed(data, db_inst.pins.get("D"), care):
                roots.append((f"register {name} data", data, f"{name}/D", db_inst.pins.get("D")))
            continue

        # Gated otherwise than in the database: the register runs on its free
        # clock, and a clock gate of the new netlist becomes a hold mux.
        if gate:
            data = mux_net(new, inst, gate, cells)
        if db_gate is not None:
            patch.clocked.append((name, root))
            patch.commands.append(f"disconnect_pin {net_name(db_inst.pins['CLK'])} {tcl_name(name + '/CLK')}")
            roots.append((f"register {name} data, off clock gate {db_gate}", data, f"{name}/D", db_inst.pins.get("D")))
        elif changed(data, db_inst.pins.get("D")):
            roots.append((f"register {name} data, with a hold mux", data, f"{name}/D", db_inst.pins.get("D")))

    for port in new.netlist.outputs:
        if SCAN_PORTS.match(port):
            continue
        if port not in database.netlist.outputs:
            fail(f"new output {port} is not a port of the database")
        # The database drives each output through a port buffer, whose input is the root.
        db_net = port
        buffer_input = None
        if port in database.driver and database.driver[port][0].kind == "comb":
            buffer = database.driver[port][0]
            inputs = [(p, n) for p, n in buffer.pins.items() if database.direction(buffer, p) != "output"]
            if len(inputs) == 1:
                buffer_input = f"{buffer.name}/{inputs[0][0]}"
                db_net = inputs[0][1]
        if buffer_input is None:
            fail(f"output {port} has no port buffer in the database")
        if changed(port, db_net):
            roots.append((f"output {port}", port, buffer_input, db_net))

    for name, inst in sorted(new.boxes.items()):
        if name not in database.boxes:
            fail(f"block {name} is not in the database")
        db_inst = database.boxes[name]
        for pin, net in sorted(inst.pins.items()):
            if new.direction(inst, pin) == "output" or base(pin) in cells[inst.master].clocks or SCAN_PORTS.match(pin):
                continue
            if changed(net, db_inst.pins.get(pin)):
                roots.append((f"block pin {name}/{pin}", net, f"{name}/{pin}", db_inst.pins.get(pin)))

    # NEW REGISTERS
    # Each is made under its name in the new netlist, and its own data pin
    # becomes a root in turn.
    def settle_registers():
        while patch.pending_registers:
            inst = patch.pending_registers.pop()
            root, gate = new_domains[inst.name]
            data = inst.pins["D"]
            if gate:
                data = mux_net(new, inst, gate, cells)
            patch.clocked.append((inst.name, root))
            target = patch.resolve(data)
            patch.commands.append(f"connect_pin {target} {tcl_name(inst.name + '/D')}")
            report.append(f"  new register {inst.name} on {root}{' behind a mux for ' + gate if gate else ''}")

    for name in sorted(set(new.registers) - set(database.registers)):
        patch.add_register(new.registers[name])
    settle_registers()

    for label, new_net, pin_path, db_net in roots:
        patch.cone = database.cone(db_net) if db_net else {}
        target = patch.resolve(new_net)
        settle_registers()
        patch.rewire(pin_path, db_net, target)

    removed = sorted(set(database.registers) - set(new.registers))

    # DEAD CELLS
    # Database cells whose outputs lose every load once the roots move.
    lost = defaultdict(int)
    for label, new_net, pin_path, db_net in roots:
        if db_net is not None:
            lost[db_net] += 1
    dead = set()
    frontier = list(lost)
    loads_left = {net: len(database.loads.get(net, [])) for net in database.loads}
    for net, count in lost.items():
        loads_left[net] = loads_left.get(net, 0) - count
    reused = set(patch.resolved.values()) | set(patch.reused.values())
    while frontier:
        net = frontier.pop()
        if loads_left.get(net, 0) > 0 or net in reused or net in database.netlist.outputs or net not in database.driver:
            continue
        inst, _ = database.driver[net]
        if inst.name in dead or inst.kind in ("box", "gate") or inst.kind == "flop" and inst.name in new.registers:
            continue
        outputs = [n for p, n in inst.pins.items() if database.direction(inst, p) == "output"]
        if any(loads_left.get(n, 0) > 0 or n in reused for n in outputs):
            continue
        dead.add(inst.name)
        for pin, other in inst.pins.items():
            if database.direction(inst, pin) != "output" and not other.startswith("1'b"):
                loads_left[other] = loads_left.get(other, 0) - 1
                frontier.append(other)

    # OUTPUTS
    with open(args.out, "w") as handle:
        handle.write("# Generated by eco/functional_patch.py from\n")
        handle.write(f"# {args.new} against {args.database}\n")
        handle.write(f"set eco_new_cells {{{' '.join(tcl_name(name) for name, _ in patch.created)}}}\n")
        handle.write(f"set eco_clocked {{{' '.join('{' + tcl_name(name) + ' ' + root + '}' for name, root in patch.clocked)}}}\n")
        handle.write(f"set eco_sweep_nets {{{' '.join(sorted(set(patch.rewired)))}}}\n")
        handle.write(f"set eco_removed_registers {{{' '.join(tcl_name(name) for name in removed)}}}\n\n")
        for command in patch.commands:
            handle.write(command + "\n")

    masters = defaultdict(int)
    for _, master in patch.created:
        masters[master] += 1
    lines = [f"functional patch of {args.database}", f"new netlist {args.new}, old netlist {args.old}", ""]
    lines.append("roots compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(compared.items())))
    lines.append(f"registers renamed: {len(renamed)}")
    lines.extend(f"  {old_name} to {new_name}" for old_name, new_name in sorted(renamed.items()))
    lines.append(f"changed roots: {len(roots)}")
    lines.extend(f"  {label}" for label, *_ in roots)
    lines.append(f"new registers: {len(set(new.registers) - set(database.registers))}")
    lines.extend(report)
    lines.append(f"registers left out of the new netlist: {len(removed)}")
    lines.extend(f"  {name}" for name in removed)
    lines.append(f"cells to add: {len(patch.created)}")
    lines.extend(f"  {count:4d} {master}" for master, count in sorted(masters.items()))
    lines.append(f"database nets reused: {len(set(patch.reused.values()))}")
    lines.append(f"cells left dead: {len(dead)}")
    lines.extend(f"  {name} ({database.netlist.instances[name].master})" for name in sorted(dead))
    lines.append(f"nets that match more than one net of the old netlist: {len(patch.ambiguous)}")
    lines.extend(f"  {net}: {' '.join(others)}" for net, others in sorted(patch.ambiguous.items()))
    lines.append(f"clock gates paired: {len(pairs)} database gates with {len(set(g for g, _ in pairs))} "
                 f"of the {len(new.gates)} new gates")
    lines.append("solver answers: " + ", ".join(f"{count} {answer}" for answer, count in sorted(solver.queries.items())))
    lines.append(f"problems: {len(problems)}")
    lines.extend(f"  {problem}" for problem in problems)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if problems:
        fail(f"{len(problems)} problems, see {args.report}")


def mux_net(model, inst, gate, cells):
    """Net of enable ? data : held data, added to the new netlist's model."""
    stem = f"mux${inst.name}"
    if stem + "$out" in model.signature:
        return stem + "$out"
    enable = model.gates[gate].pins["ENA"]
    output, state = next((pin, net) for pin, net in inst.pins.items() if model.direction(inst, pin) == "output")
    held = f"{stem}$held"
    parts = [(f"{stem}$enable", INVERTER, {"A": enable, "Y": f"{stem}$disable"}),
             (f"{stem}$mux", MUX_CELL, {"A1": enable, "A2": inst.pins["D"], "B1": f"{stem}$disable", "B2": held,
                                       "Y": f"{stem}$out"})]
    if cells[inst.master].inverts(output):
        parts.insert(0, (f"{stem}$state", INVERTER, {"A": state, "Y": held}))
    else:
        parts[-1][2]["B2"] = state
    for name, master, pins in parts:
        part = Instance(name, master, pins)
        part.kind = "comb"
        model.netlist.instances[name] = part
        model.combinational[name] = part
        values = {pin: model.net_signature(net) for pin, net in pins.items() if pin != "Y"}
        keys = {pin: model.net_key(net) for pin, net in pins.items() if pin != "Y"}
        text = cells[master].functions["Y"]
        model.signature[pins["Y"]] = eval("lambda v: " + compile_function(text), {"ONES": ONES, "ZEROS": ZEROS})(values)
        model.key[pins["Y"]] = structure(text, keys)
        model.driver[pins["Y"]] = (part, "Y")
        for pin, net in pins.items():
            if pin != "Y":
                model.loads[net].append((part, pin))
    return f"{stem}$out"


if __name__ == "__main__":
    main()
