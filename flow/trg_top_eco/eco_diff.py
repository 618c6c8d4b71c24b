#!/usr/bin/env python3
# ============================================================================
# eco_diff.py  Functional patch between the routed and patched netlists
# ============================================================================

import argparse
import gzip
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

WORDS = 128
ALTERNATIVES = 6
SEED = 11

# Inputs that only the routed netlist carries, or whose function the ECO
# leaves to the scan stitch
INSERTED_PORTS = re.compile(r"^scan_(in|out)$")


def fail(text):
    print(f"ECO DIFF FAIL {text}")
    sys.exit(1)


# ============================================================================
# Liberty functions
# ============================================================================

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_functions(paths):
    """Output functions and pin directions of every cell in the libraries."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_end = pin_start
                while pin_depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        pin_depth += 1
                    elif body[pin_end] == "}":
                        pin_depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells.setdefault(name, pins)
    return cells


def parse_function(text):
    """Liberty function to a nested tuple: ('not', x), ('and', a, b), ('or', ...), ('xor', ...)."""
    if text.strip() in ("0", "1"):
        return ("const", text.strip())
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|\S", text)
    for token in tokens:
        if not re.match(r"[A-Za-z_][A-Za-z0-9_]*$|[!*+^()]$", token):
            raise ValueError(f"unparsed token {token!r} in {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek() == "+":
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def and_term():
        factors = [factor()]
        while peek() == "*" or (peek() is not None and (peek() in "(!" or re.match(r"[A-Za-z_]", peek()))):
            if peek() == "*":
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
            return inner
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in {text!r}")
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return np.full(WORDS, ~np.uint64(0) if tree[1] == "1" else 0, dtype=np.uint64)
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return ~evaluate(tree[1], values)
    parts = [evaluate(item, values) for item in tree[1:]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result = result & part
        elif kind == "or":
            result = result | part
        else:
            result = result ^ part
    return result


def smt_term(tree, names):
    kind = tree[0]
    if kind == "const":
        return "true" if tree[1] == "1" else "false"
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        return f"(not {smt_term(tree[1], names)})"
    return f"({kind} {' '.join(smt_term(item, names) for item in tree[1:])})"


# ============================================================================
# Netlists
# ============================================================================

SEQUENTIAL = {
    # cell prefix: (state output pin, inverted, data pin)
    "DFFHQNx": ("QN", True, "D"),
    "DFFASRHQNx": ("QN", True, "D"),
    "SDFHx": ("QN", True, "D"),
}
OPAQUE = re.compile(r"^(DLLx|DHLx|ICGx)")


def opaque(master, library):
    """Latches, clock gates and macros, whose outputs the ECO takes as sources."""
    if OPAQUE.match(base_name(master)) or master not in library or base_name(master) == master:
        return True
    return any(direction == "output" and function is None
               for direction, function in library[master].values())


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def sequential_kind(master):
    name = base_name(master)
    for prefix, kind in SEQUENTIAL.items():
        if name.startswith(prefix):
            return kind
    return None


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, label, path, libraries, cells, work):
        self.label = label
        json_path = Path(work) / f"{label}.json"
        script = "".join(f"read_liberty -lib {library}; " for library in libraries)
        script += f"read_verilog {path}; hierarchy -top trg_top; write_json {json_path}"
        try:
            done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        except FileNotFoundError:
            fail("yosys is not installed")
        if done.returncode != 0:
            fail(f"yosys could not read {path}: {done.stderr.strip()[-400:]}")
        data = json.load(open(json_path))
        module = data["modules"]["trg_top"]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.bit_names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_names:
                    suffix = f"[{index}]" if len(net["bits"]) > 1 else ""
                    self.bit_names[bit] = name + suffix
        self.driver = {}
        self.registers = {}
        self.alias = {}
        for name, cell in self.cells.items():
            master = cell["type"]
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
            if sequential_kind(master):
                self.registers[name] = name
            elif master not in cells and not master.startswith(("fakeram", "trg_tile")):
                fail(f"{label}: cell {name} of unknown type {master}")
        self.library = cells

    def key(self, cell):
        return self.alias.get(cell, register_key(cell))

    def pin_bit(self, cell, pin, index=0):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None:
            return None
        return bits[index]


# ============================================================================
# Random simulation
# ============================================================================

class Simulator:
    """Word-parallel simulation with shared values at registers, ports and macros."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.values = {}
        self.trees = {}

    def source_key(self, bit):
        netlist = self.netlist
        if bit in netlist.driver:
            cell, pin, index = netlist.driver[bit]
            master = netlist.cells[cell]["type"]
            kind = sequential_kind(master)
            if kind:
                return ("register", netlist.key(cell)), kind[1]
            if opaque(master, netlist.library):
                return ("cell", cell, pin, index), False
            return None, False
        for port, entry in netlist.ports.items():
            if entry["direction"] == "input" and bit in entry["bits"]:
                return ("port", port, entry["bits"].index(bit)), False
        return ("undriven", bit), False

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.netlist.library[master][pin][1]
            if function is None:
                fail(f"{master}/{pin} has no function")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def value(self, bit):
        if bit in ("0", "1"):
            return np.full(WORDS, 0 if bit == "0" else ~np.uint64(0), dtype=np.uint64)
        if not isinstance(bit, int):
            fail(f"{self.netlist.label}: bit {bit!r} is neither a net nor 0 or 1")
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key, inverted = self.source_key(current)
            if key is not None:
                word = self.sources.get(key)
                self.values[current] = ~word if inverted else word
                stack.pop()
                continue
            cell, pin, index = self.netlist.driver[current]
            connections = self.netlist.cells[cell]["connections"]
            directions = self.netlist.cells[cell]["port_directions"]
            pending = [bits[0] for name, bits in connections.items()
                       if directions.get(name) == "input" and isinstance(bits[0], int)
                       and bits[0] not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    fail(f"{self.netlist.label}: combinational loop near {cell}")
                continue
            inputs = {name: self.value(bits[0]) for name, bits in connections.items()
                      if directions.get(name) == "input"}
            self.values[current] = evaluate(self.tree(self.netlist.cells[cell]["type"], pin), inputs)
            stack.pop()
        return self.values[bit]


class Sources(dict):
    """Random words for every shared source, drawn on first use with a bias."""

    # The first words hold the solver's counterexamples, up to 64 a word
    EXAMPLE_WORDS = 16

    def __init__(self):
        super().__init__()
        self.random = np.random.default_rng(SEED)
        # Each block of 64 patterns gives every source its own bias, so that
        # rare decodes are reached more often than at one half
        self.biases = np.array([0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99])
        self.examples = []

    def get(self, key):
        if key not in self:
            bits = np.empty((WORDS, 64), dtype=bool)
            for word in range(WORDS):
                bias = self.biases[self.random.integers(len(self.biases))] if word >= 32 else 0.5
                bits[word] = self.random.random(64) < bias
            self[key] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
            for position, example in enumerate(self.examples):
                if key in example:
                    self.set_bit(key, position, example[key])
        return self[key]

    def set_bit(self, key, position, value):
        word, bit = divmod(position, 64)
        mask = np.uint64(1) << np.uint64(bit)
        if value:
            self[key][word] |= mask
        else:
            self[key][word] &= ~mask

    def add_example(self, example):
        position = len(self.examples)
        if position >= 64 * self.EXAMPLE_WORDS:
            return False
        self.examples.append(example)
        for key, value in example.items():
            if key in self:
                self.set_bit(key, position, value)
        return True


def signature(word):
    return word.tobytes()


# ============================================================================
# Endpoints
# ============================================================================

def endpoints(netlist):
    """Every pin whose function the ECO must keep: register data, opaque and macro inputs, outputs."""
    result = {}
    for name, cell in netlist.cells.items():
        master = cell["type"]
        kind = sequential_kind(master)
        directions = cell["port_directions"]
        if kind:
            result[("register", netlist.key(name))] = (name, kind[2], 0)
        elif opaque(master, netlist.library):
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "input":
                    continue
                if OPAQUE.match(base_name(master)) and pin in ("CLK", "SE"):
                    continue
                if INSERTED_PORTS.match(pin):
                    continue
                for index in range(len(bits)):
                    result[("pin", name, pin, index)] = (name, pin, index)
    for port, entry in netlist.ports.items():
        if entry["direction"] == "output" and not INSERTED_PORTS.match(port):
            for index in range(len(entry["bits"])):
                result[("output", port, index)] = ("", port, index)
    return result


def endpoint_bit(netlist, place):
    cell, pin, index = place
    if cell == "":
        return netlist.ports[pin]["bits"][index]
    return netlist.cells[cell]["connections"][pin][index]


# ============================================================================
# Proof of matched functions
# ============================================================================

class Prover:
    """SMT-LIB2 cones of both netlists over shared sources, solved by z3."""

    def __init__(self, simulators):
        self.simulators = simulators
        self.lines = []
        self.defined = set()
        self.declared = {}
        self.names = {}
        self.children = {}

    def source_name(self, key):
        if key not in self.names:
            name = f"s_{len(self.names)}"
            self.names[key] = name
            self.declared[name] = key
            self.lines.append(f"(declare-const {name} Bool)")
        return self.names[key]

    def term(self, side, bit):
        if bit == "0":
            return "false"
        if bit == "1":
            return "true"
        simulator = self.simulators[side]
        name = f"n{side}_{bit}"
        if name in self.defined:
            return name
        stack = [bit]
        while stack:
            current = stack[-1]
            current_name = f"n{side}_{current}"
            if current_name in self.defined:
                stack.pop()
                continue
            key, inverted = simulator.source_key(current)
            if key is not None:
                source = self.source_name(key)
                body = f"(not {source})" if inverted else source
                self.lines.append(f"(define-fun {current_name} () Bool {body})")
                self.defined.add(current_name)
                self.children[current_name] = [source]
                stack.pop()
                continue
            cell, pin, index = simulator.netlist.driver[current]
            connections = simulator.netlist.cells[cell]["connections"]
            directions = simulator.netlist.cells[cell]["port_directions"]
            pending = [bits[0] for pin_name, bits in connections.items()
                       if directions.get(pin_name) == "input" and isinstance(bits[0], int)
                       and f"n{side}_{bits[0]}" not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            names = {}
            for pin_name, bits in connections.items():
                if directions.get(pin_name) == "input":
                    names[pin_name] = {"0": "false", "1": "true"}.get(bits[0], f"n{side}_{bits[0]}")
            tree = simulator.tree(simulator.netlist.cells[cell]["type"], pin)
            self.lines.append(f"(define-fun {current_name} () Bool {smt_term(tree, names)})")
            self.defined.add(current_name)
            self.children[current_name] = [name for name in names.values() if name not in ("true", "false")]
            stack.pop()
        return name

    def support(self, names):
        seen = set()
        pending = list(names)
        result = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            if name in self.declared:
                result.add(name)
            pending.extend(self.children.get(name, []))
        return sorted(result)

    def run(self, queries, work, label):
        path = Path(work) / f"{label}.smt2"
        path.write_text("\n".join(self.lines + queries) + "\n")
        try:
            done = subprocess.run(["z3", "-T:3600", str(path)], capture_output=True, text=True)
        except FileNotFoundError:
            fail("z3 is not installed")
        if done.returncode != 0:
            fail(f"z3 stopped on {path}: {(done.stdout + done.stderr)[-300:]}")
        return done.stdout

    def prove(self, pairs, work, limit=400):
        """pairs: (bit in the target, bit in 1.0, inverted). Verdicts, and counterexamples of the first misses."""
        queries = []
        sides = []
        for bit_target, bit_start, inverted in pairs:
            left = self.term(1, bit_target)
            right = self.term(0, bit_start)
            if inverted:
                right = f"(not {right})"
            sides.append((left, right))
            queries.append(f"(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)")
        verdicts = self.run(queries, work, "proof").split()
        if len(verdicts) != len(pairs) or any(verdict not in ("sat", "unsat") for verdict in verdicts):
            fail(f"z3 gave {len(verdicts)} verdicts for {len(pairs)} queries")
        proved = [verdict == "unsat" for verdict in verdicts]

        # Values of the sources that tell each missed pair apart
        missed = [index for index, ok in enumerate(proved) if not ok][:limit]
        examples = []
        queries = []
        for index in missed:
            left, right = sides[index]
            support = self.support([left.replace("(not ", "").rstrip(")"), right.replace("(not ", "").rstrip(")")])
            if not support:
                continue
            queries.append(f"(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n"
                           f"(get-value ({' '.join(support)}))\n(pop 1)")
        if queries:
            output = self.run(queries, work, "examples")
            block = None
            depth = 0
            for line in output.splitlines():
                if block is None:
                    if line.strip() == "sat":
                        block = []
                    continue
                block.append(line)
                depth += line.count("(") - line.count(")")
                if depth == 0:
                    example = {}
                    for name, value in re.findall(r"\(\s*(s_\w+)\s+(true|false)\s*\)", " ".join(block)):
                        example[self.declared[name]] = value == "true"
                    examples.append(example)
                    block = None
        return proved, examples


# ============================================================================
# Unnamed registers
# ============================================================================

def pair_unnamed(start, target, sources):
    unnamed = re.compile(r"^_\d+_$")
    start_only = sorted(name for name in start.registers if unnamed.match(name) and name not in target.registers)
    target_only = sorted(name for name in target.registers if unnamed.match(name) and name not in start.registers)
    if not start_only:
        return
    if len(start_only) != len(target_only) or len(start_only) > 6:
        fail(f"unnamed registers: {len(start_only)} in 1.0 and {len(target_only)} in the patched synthesis")
    for order in itertools.permutations(target_only):
        target.alias = dict(zip(order, start_only))
        simulate = {0: Simulator(start, sources), 1: Simulator(target, sources)}
        same = True
        for target_name, start_name in target.alias.items():
            kind = sequential_kind(target.cells[target_name]["type"])
            bit_target = target.cells[target_name]["connections"][kind[2]][0]
            bit_start = start.cells[start_name]["connections"][sequential_kind(start.cells[start_name]["type"])[2]][0]
            if signature(simulate[1].value(bit_target)) != signature(simulate[0].value(bit_start)):
                same = False
                break
        if same:
            print(f"unnamed registers paired: {target.alias}")
            return
    fail(f"no pairing of the unnamed registers {start_only} and {target_only} gives equal next states")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed 1.0 netlist")
    parser.add_argument("--target", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    library = read_functions(args.liberty)
    start = Netlist("start", args.start, args.liberty, library, args.work)
    target = Netlist("target", args.target, args.liberty, library, args.work)
    sources = Sources()

    # Registers of both, by name. Synthesis names the registers of a recoded
    # state machine by number, so those are paired by their next state.
    pair_unnamed(start, target, sources)
    start_keys = {start.key(name): name for name in start.registers}
    target_keys = {target.key(name): name for name in target.registers}
    added_registers = sorted(set(target_keys) - set(start_keys))
    lost_registers = sorted(set(start_keys) - set(target_keys))
    target.registers = target_keys
    start.registers = start_keys
    if lost_registers:
        fail(f"{len(lost_registers)} registers of 1.0 are not in the patched synthesis, such as {lost_registers[:3]}")
    start_ends = endpoints(start)
    target_ends = endpoints(target)
    for key in target_ends:
        if key not in start_ends and not (key[0] == "register" and key[1] in added_registers):
            fail(f"endpoint {key} of the patched synthesis has no twin in 1.0")

    # Random patterns find the candidates, and the solver proves each one.
    # A pair that it tells apart gives a pattern for the next round.
    for round_number in range(1, 17):
        simulate = {0: Simulator(start, sources), 1: Simulator(target, sources)}
        result = patch_round(start, target, library, simulate, start_ends, target_ends, added_registers)
        prover = Prover(simulate)
        pairs = [(bit_target, bit_start, False) for key, bit_target, bit_start in result["unchanged"]]
        pairs += result["claims"]
        proved, examples = prover.prove(pairs, args.work)
        misses = proved.count(False)
        print(f"round {round_number}: {len(result['changed'])} endpoints changed, "
              f"{len(result['cells'])} cells, {misses} pairs told apart, {len(examples)} new patterns")
        if misses == 0:
            break
        added = sum(1 for example in examples if sources.add_example(example))
        if added == 0:
            fail(f"{misses} pairs told apart and no room for their patterns")
    else:
        fail(f"{misses} pairs still told apart after sixteen rounds")

    write_patch(args.patch, start, result)
    write_report(args, start, target_ends, result, len(sources.examples))
    print("ECO DIFF PASS")


def patch_round(start, target, library, simulate, start_ends, target_ends, added_registers):
    changed = []
    unchanged = []
    for key, place in sorted(target_ends.items(), key=lambda item: str(item[0])):
        if key[0] == "register" and key[1] in added_registers:
            continue
        bit_target = endpoint_bit(target, place)
        bit_start = endpoint_bit(start, start_ends[key])
        if signature(simulate[1].value(bit_target)) == signature(simulate[0].value(bit_start)):
            unchanged.append((key, bit_target, bit_start))
        else:
            changed.append((key, bit_target, start_ends[key]))

    # Functions of 1.0's nets, to reuse in the patch
    # Every net of 1.0 with the same function is a candidate, so that the
    # layout step can take the nearest one
    known = {}
    for bit in sorted(set(start.driver) | set(start.bit_names)):
        candidates = known.setdefault(signature(simulate[0].value(bit)), [])
        if len(candidates) < ALTERNATIVES:
            candidates.append(bit)

    cells = {}
    mapping = {}
    claims = []

    def resolve(bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in mapping:
            return mapping[bit]
        word = simulate[1].value(bit)
        if signature(word) in known:
            result = ("net", tuple(known[signature(word)]))
            claims.extend((bit, candidate, False) for candidate in known[signature(word)])
        elif signature(~word) in known:
            source = tuple(known[signature(~word)])
            claims.extend((bit, candidate, True) for candidate in source)
            cells[f"eco_inv_{bit}"] = {"master": "INVx1_ASAP7_75t_R", "inputs": {"A": ("net", source)},
                                       "output": ("Y", f"eco_net_{bit}"), "from": "inverse"}
            result = ("new", f"eco_net_{bit}")
        else:
            cell, pin, index = target.driver[bit]
            master = target.cells[cell]["type"]
            kind = sequential_kind(master)
            result = ("new", f"eco_net_{bit}")
            mapping[bit] = result
            if kind:
                if target.key(cell) not in added_registers:
                    fail(f"register {cell} of 1.0 reached without a matching net")
                cells[cell] = {"master": master, "inputs": {}, "output": (pin, f"eco_net_{bit}"),
                               "from": "register", "data": None}
                cells[cell]["data"] = resolve(target.cells[cell]["connections"][kind[2]][0])
                return result
            if opaque(master, library):
                fail(f"patch reaches {cell} ({master}), which 1.0 holds under no matching net")
            # Synthesis buffers are left out. The ECO's repair buffers the
            # new nets for their loads.
            if base_name(master).startswith("BUF"):
                mapping.pop(bit)
                result = resolve(target.cells[cell]["connections"]["A"][0])
                mapping[bit] = result
                return result
            directions = target.cells[cell]["port_directions"]
            inputs = {}
            for pin_name, bits in target.cells[cell]["connections"].items():
                if directions.get(pin_name) == "input":
                    inputs[pin_name] = resolve(bits[0])
            cells[f"eco_cell_{bit}"] = {"master": master, "inputs": inputs,
                                        "output": (pin, f"eco_net_{bit}"), "from": cell}
            return result
        mapping[bit] = result
        return result

    for register in added_registers:
        cell = target.registers[register]
        kind = sequential_kind(target.cells[cell]["type"])
        resolve(target.cells[cell]["connections"][kind[0]][0])
    rewires = [(place, resolve(bit_target)) for key, bit_target, place in changed]
    return {"changed": changed, "unchanged": unchanged, "cells": cells, "rewires": rewires, "claims": claims}


def net_text(start, item):
    kind, value = item
    if kind == "const":
        return f"const {value}"
    if kind == "net":
        return "net " + "|".join(start.bit_names.get(bit, str(bit)) for bit in value)
    return f"new {value}"


def write_patch(path, start, result):
    with open(path, "w") as stream:
        stream.write("# ECO patch: cells to add and pins to rewire, written by eco_diff.py\n")
        for name in sorted(result["cells"]):
            cell = result["cells"][name]
            if cell["from"] == "register":
                stream.write(f"register {name} {cell['master']} {cell['output'][0]} {cell['output'][1]} "
                             f"D {net_text(start, cell['data'])}\n")
            else:
                inputs = " ".join(f"{pin} {net_text(start, item)}" for pin, item in sorted(cell["inputs"].items()))
                stream.write(f"cell {name} {cell['master']} {cell['output'][0]} {cell['output'][1]} {inputs}\n")
        for place, item in result["rewires"]:
            cell, pin, index = place
            stream.write(f"rewire {cell or '-'} {pin} {index} {net_text(start, item)}\n")


def write_report(args, start, target_ends, result, examples):
    cells = result["cells"]
    registers = sum(1 for cell in cells.values() if cell["from"] == "register")
    lines = [
        f"start netlist        {args.start}",
        f"target netlist       {args.target}",
        f"patterns             {WORDS * 64} ({examples} from counterexamples)",
        f"endpoints compared   {len(target_ends)}",
        f"endpoints unchanged  {len(result['unchanged'])}, each proved",
        f"endpoints changed    {len(result['changed'])}",
        f"registers added      {registers}",
        f"gates added          {len(cells) - registers}",
        f"pins rewired         {len(result['rewires'])}",
        f"nets of 1.0 reused   {len(result['claims'])}, each proved",
    ]
    masters = {}
    for cell in cells.values():
        masters[base_name(cell["master"])] = masters.get(base_name(cell["master"]), 0) + 1
    lines += [f"added {master:<14} {count}" for master, count in sorted(masters.items())]
    lines += [f"changed {key[0]} {' '.join(str(part) for part in key[1:])}" for key, bit, place in result["changed"]]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))


if __name__ == "__main__":
    main()
