#!/usr/bin/env python3
# ------------------------------------------------------------------
# cone_patch.py    Logic patch of a functional ECO from two netlists
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1
Z3_TIME_LIMIT_S = 600


class PatchError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def read_liberty(paths):
    """{cell: {pin: direction}} and {(cell, output pin): function}"""
    directions, functions = {}, {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
        if not starts:
            raise PatchError(f"no cell in {path}")
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            heads = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body))
            for number, head in enumerate(heads):
                stop = heads[number + 1].start() if number + 1 < len(heads) else len(body)
                group = body[head.end():stop]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', group)
                if direction and head.group(2) not in pins:
                    pins[head.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if function and head.group(1) == "pin":
                    functions[(cell, head.group(2))] = function.group(1)
            directions[cell] = pins
    return directions, functions


def parse_function(text):
    """Liberty function as a tree of not, and, xor, or, var and const"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()|&]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = either()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
            return tree
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("var", token)

    def both():
        tree = primary()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = either()
    if position[0] != len(tokens):
        raise PatchError(f"unread tokens in function {text!r}")
    return tree


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def clean(net):
    return net.strip().lstrip("\\").strip()


class Netlist:
    """One flat gate-level module, with drivers and loads of each net"""

    def __init__(self, path, directions, functions):
        self.path = path
        self.directions = directions
        self.functions = functions
        self.cells = {}
        self.inputs, self.outputs = set(), set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(Path(path).read_text())
        self.value_memo = {}

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output"):
                self.declare(word, statement)
            elif word in ("wire", "inout"):
                continue
            elif word == "assign":
                raise PatchError(f"{self.path}: assign statements are not handled: {statement[:60]}")
            else:
                self.instance(statement)

    def declare(self, word, statement):
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(2) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            else:
                bits = [name]
            (self.inputs if word == "input" else self.outputs).update(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise PatchError(f"{self.path}: unreadable statement {statement[:60]}")
        master, name, connections = match.groups()
        name = clean(name)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            bits = split_bits(pin.group(2))
            if bits == [""]:
                continue
            if len(bits) == 1:
                pins[pin.group(1)] = clean(bits[0])
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = clean(bit)
        self.cells[name] = (master, pins)
        cell_pins = self.directions.get(master)
        if cell_pins is None:
            if pins:
                raise PatchError(f"{self.path}: no Liberty view of {master}")
            return
        for pin, net in pins.items():
            direction = cell_pins.get(pin) or cell_pins.get(pin.split("[")[0])
            if direction is None:
                raise PatchError(f"{self.path}: {master} has no pin {pin}")
            if direction == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, name):
        master, pins = self.cells[name]
        outputs = [pin for pin in pins if self.directions[master].get(pin.split("[")[0]) == "output"
                   or self.directions[master].get(pin) == "output"]
        functions = [self.functions.get((master, pin)) for pin in outputs]
        if functions and all(function in ("0", "1") for function in functions):
            return "constant"
        if outputs and all(function is not None for function in functions) \
                and not any(re.search(r"\b(IQ|IQN|int_\w+)\b", function) for function in functions):
            return "logic"
        return "source"

    def leaf(self, net):
        """Name of a net that no logic drives: a register or macro pin, a port or a constant"""
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            return f"port {net}"
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "constant":
            return "1'b1" if self.functions[(self.cells[name][0], pin)] == "1" else "1'b0"
        if kind == "source":
            return f"cell {name} {pin}"
        return None

    def value(self, net):
        """The net's values under the random patterns of its leaves"""
        if net in self.value_memo:
            return self.value_memo[net]
        leaf = self.leaf(net)
        if leaf == "1'b0":
            result = 0
        elif leaf == "1'b1":
            result = MASK
        elif leaf is not None:
            result = int.from_bytes(hashlib.shake_256(leaf.encode()).digest(WIDTH // 8), "little")
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            result = evaluate(parse_function(self.functions[(master, pin)]),
                              {input_pin: self.value(input_net) for input_pin, input_net in pins.items()
                               if input_pin != pin})
        self.value_memo[net] = result
        return result

    def cone(self, net, found):
        """The logic cells behind a net, up to its leaves"""
        if self.leaf(net) is not None:
            return
        name, pin = self.driver[net]
        if name in found:
            return
        found.add(name)
        master, pins = self.cells[name]
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                self.cone(input_net, found)

    def sinks(self):
        """{(cell, pin) or ('port', name): net}: every input of a register, macro or
        clock gate but its clock, and every output port"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if master not in self.directions or self.kind(name) != "source":
                continue
            for pin, net in pins.items():
                direction = self.directions[master].get(pin) or self.directions[master].get(pin.split("[")[0])
                if direction == "input" and pin not in ("CLK", "clk"):
                    found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# ------------------------------------------------------------------
# Exact comparison
# ------------------------------------------------------------------

# Random patterns only propose: two cones can differ on one input in
# thousands (an address decode), so every changed cone and every reused
# net is decided by z3.
class Prover:
    """Miters of net pairs from two netlists, decided by z3 in one session"""

    def __init__(self, first, second):
        self.netlists = (first, second)
        self.leaves = {}
        self.names = ({}, {})
        self.definitions = []

    def term(self, side, net):
        netlist, names = self.netlists[side], self.names[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                if leaf in ("1'b0", "1'b1"):
                    names[current] = "true" if leaf == "1'b1" else "false"
                else:
                    names[current] = self.leaves.setdefault(leaf, f"leaf{len(self.leaves)}")
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            waiting = [input_net for input_pin, input_net in pins.items()
                       if input_pin != pin and input_net not in names]
            if waiting:
                stack.extend(waiting)
                continue
            symbol = f"s{side}n{len(names)}"
            inputs = {input_pin: names[input_net] for input_pin, input_net in pins.items() if input_pin != pin}
            self.definitions.append(f"(define-fun {symbol} () Bool "
                                    f"{smt(parse_function(netlist.functions[(master, pin)]), inputs)})")
            names[current] = symbol
            stack.pop()
        return names[net]

    def differ(self, pairs):
        """For each (first net, second net): True where some leaf values tell them apart"""
        if not pairs:
            return []
        miters = [(self.term(0, first), self.term(1, second)) for first, second in pairs]
        lines = ["(set-logic QF_UF)"]
        lines += [f"(declare-const {symbol} Bool)" for symbol in self.leaves.values()]
        lines += self.definitions
        for first, second in miters:
            lines += ["(push)", f"(assert (not (= {first} {second})))", "(check-sat)", "(pop)"]
        try:
            result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True,
                                    text=True, timeout=Z3_TIME_LIMIT_S)
        except FileNotFoundError:
            raise PatchError("z3 could not start")
        except subprocess.TimeoutExpired:
            raise PatchError(f"z3 ran past {Z3_TIME_LIMIT_S} s")
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise PatchError(f"z3 gave {len(answers)} answers to {len(pairs)} questions: {result.stderr[:200]}")
        return [answer == "sat" for answer in answers]


def smt(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], inputs)})"
    return f"({kind} {smt(tree[1], inputs)} {smt(tree[2], inputs)})"


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def changed_sinks(old, new, prover):
    old_sinks, new_sinks = old.sinks(), new.sinks()
    if set(old_sinks) != set(new_sinks):
        extra = sorted(set(old_sinks) ^ set(new_sinks))[:5]
        raise PatchError(f"the two syntheses have different registers, macros or ports: {extra}")
    keys = sorted(new_sinks)
    return [key for key, differs in zip(keys, prover.differ([(old_sinks[key], new_sinks[key]) for key in keys]))
            if differs]


def build_patch(new, base, sinks, prefix, max_fanout):
    """New cells for the changed sinks, each net of their cones taken from the
    database's netlist where one of its nets carries that function"""
    prover = Prover(new, base)
    by_value = defaultdict(list)
    # Output port nets are never taken, so that no new load hangs on a
    # port's wire.
    for net in set(base.driver) | set(base.loads):
        if not base.loads.get(net) or net in base.outputs:
            continue
        by_value[base.value(net)].append(net)

    mapping, cells, questions = {}, [], 0

    def reuse(net):
        nonlocal questions
        leaf = new.leaf(net)
        if leaf in ("1'b0", "1'b1"):
            return None
        # The least loaded net is taken first, and an input port's own net or
        # a net at the fan-out limit last.
        candidates = sorted(by_value.get(new.value(net), []),
                            key=lambda name: (len(base.loads.get(name, [])) >= max_fanout, name in base.inputs,
                                              len(base.loads.get(name, [])), name))
        if not candidates:
            return None
        verdicts = prover.differ([(net, candidate) for candidate in candidates[:8]])
        questions += min(len(candidates), 8)
        for candidate, differs in zip(candidates, verdicts):
            if not differs:
                return candidate
        return None

    def place(net):
        if net in mapping:
            return mapping[net]
        found = reuse(net)
        if found is not None:
            mapping[net] = ("existing", found)
            return mapping[net]
        leaf = new.leaf(net)
        if leaf is not None and leaf not in ("1'b0", "1'b1"):
            raise PatchError(f"no net of the database carries {leaf}")
        if leaf in ("1'b0", "1'b1"):
            name = f"{prefix}tie_{len(cells)}"
            master = "sg13g2_tiehi" if leaf == "1'b1" else "sg13g2_tielo"
            pin = "L_HI" if leaf == "1'b1" else "L_LO"
            mapping[net] = ("new", f"{prefix}net_{len(cells)}")
            cells.append({"name": name, "master": master, "pins": {pin: mapping[net][1]}, "output": pin,
                          "from": "constant"})
            return mapping[net]
        driver, pin = new.driver[net]
        master, pins = new.cells[driver]
        mapping[net] = ("new", f"{prefix}net_{len(cells)}")
        entry = {"name": f"{prefix}cell_{len(cells)}", "master": master, "pins": {}, "output": pin, "from": driver}
        cells.append(entry)
        entry["pins"][pin] = mapping[net][1]
        for input_pin, input_net in sorted(pins.items()):
            if input_pin != pin:
                entry["pins"][input_pin] = place(input_net)[1]
        return mapping[net]

    connections = []
    for key in sinks:
        net = new.cells[key[0]][1][key[1]] if key[0] != "port" else key[1]
        if key[0] == "port":
            raise PatchError(f"output port {key[1]} changed; the stage handles register and macro inputs only")
        if key[0] not in base.cells:
            raise PatchError(f"{key[0]} is not in the database's netlist")
        connections.append({"cell": key[0], "pin": key[1], "net": place(net)[1],
                            "old_net": base.cells[key[0]][1].get(key[1])})
    return cells, connections, questions


def tcl_word(text):
    if not re.fullmatch(r"[^{}\\\s]+", text):
        raise PatchError(f"a name that a Tcl list cannot hold as it is: {text!r}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--max-fanout", type=int, required=True, help="the constraints' fan-out limit")
    parser.add_argument("--out", required=True, help="patch as Tcl lists, one line a cell or connection")
    parser.add_argument("--figures", required=True, help="figures of the patch in JSON")
    args = parser.parse_args()

    try:
        directions, functions = read_liberty(args.lib)
        old = Netlist(args.old, directions, functions)
        new = Netlist(args.new, directions, functions)
        base = Netlist(args.base, directions, functions)
        sinks = changed_sinks(old, new, Prover(old, new))
        if not sinks:
            raise PatchError("no register, macro or port input changes its function")
        cells, connections, questions = build_patch(new, base, sinks, args.prefix, args.max_fanout)
        # The bounds of the frozen goals: replacing the changed cones whole
        # would add every cell of the new cones, remove every cell of the
        # database's cones, and reroute every net that either touches.
        new_cones, base_cones = set(), set()
        for key in sinks:
            new.cone(new.cells[key[0]][1][key[1]], new_cones)
            base.cone(base.cells[key[0]][1][key[1]], base_cones)
        cone_nets = {("base", net) for cell in base_cones for net in base.cells[cell][1].values()}
        cone_nets |= {("new", net) for cell in new_cones for net in new.cells[cell][1].values()}
    except (OSError, KeyError, ValueError, PatchError) as error:
        print(f"cone patch: {type(error).__name__}: {error}")
        return 1

    figures = {"changed_sinks": len(sinks), "new_cone_cells": len(new_cones), "base_cone_cells": len(base_cones),
               "cone_nets": len(cone_nets), "patch_cells": len(cells), "reconnected_pins": len(connections),
               "match_questions": questions}
    lines = []
    for entry in cells:
        words = ["cell", entry["name"], entry["master"]]
        for pin, net in entry["pins"].items():
            words += [pin, net]
        lines.append(" ".join(tcl_word(word) for word in words))
    for connection in connections:
        lines.append(" ".join(tcl_word(word) for word in
                              ["connect", connection["cell"], connection["pin"], connection["net"]]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.figures).write_text(json.dumps({"changed": [list(key) for key in sinks], "figures": figures},
                                             indent=1) + "\n")
    for key in sinks:
        print(f"changed {key[0]} {key[1]}")
    for entry in cells:
        print(f"new {entry['name']} {entry['master']} " + " ".join(f"{pin}={net}" for pin, net in entry["pins"].items()))
    for figure, value in figures.items():
        print(f"{figure} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
