#!/usr/bin/env python3
"""Functional ECO: the fan-in cones that a changed RTL gives to the registers of a frozen layout.

Both netlists are flat synthesis netlists of the same level, the release's and the changed one's.
Every compare point (a register or latch input, a macro input, an output port) gets a hash of its
cone, with registers, macros and input ports as the cone's leaves. Points whose hash differs take
the changed netlist's cone, which is written out as data for the layout's ECO script.
"""

import argparse
import hashlib
import json
import random
import re
import sys

# Liberty: direction of every pin, and which cells hold state

CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            functions = {}
            matches = list(PIN.finditer(body))
            for number, match in enumerate(matches):
                stop = matches[number + 1].start() if number + 1 < len(matches) else len(body)
                found = DIRECTION.search(body, match.end(), stop)
                if found:
                    pins[match.group(2)] = found.group(1)
                function = FUNCTION.search(body, match.end(), stop)
                if function and found and found.group(1) == "output":
                    functions[match.group(2)] = function.group(1)
            cells[name] = {"pins": pins, "functions": functions, "state": bool(STATE.search(body)),
                           "macro": False}
    return cells


# Random simulation of both netlists, 1,024 patterns at once

WIDTH = 1024
MASK = (1 << WIDTH) - 1
COMPILED = {}


def random_bits(name):
    """Uniform bits and bits that are mostly 1 or mostly 0, in blocks of 128, so
    that wide AND and OR terms (the carry of a counter, say) see both values."""
    generator = random.Random(int(hashlib.sha256(name.encode()).hexdigest(), 16))
    value = 0
    for block in range(WIDTH // 128):
        bias = BIASES[block % len(BIASES)]
        bits = 0
        for position in range(128):
            if generator.random() < bias:
                bits |= 1 << position
        value |= bits << (128 * block)
    return value


BIASES = (0.5, 0.97, 0.03, 0.5, 0.9, 0.1, 0.99, 0.01)


def evaluate(function, values):
    if function not in COMPILED:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        COMPILED[function] = compile(expression, function, "eval")
    return eval(COMPILED[function], {}, values) & MASK


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


def expand(items):
    """Bits of a connection, most significant first."""
    bits = []
    for item in items:
        if re.fullmatch(r"\d+'b[01]+", item):
            bits.extend("1'b" + digit for digit in item.split("'b")[1])
        else:
            bits.append(item)
    return bits


def read_netlist(path, liberty):
    stream = list(tokens(open(path).read()))
    position = 0
    ports = {}
    instances = {}
    widths = {}
    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "wire"):
            position += 1
            width = None
            if stream[position] == "[":
                high, low = int(stream[position + 1]), int(stream[position + 3])
                width = (high, low)
                position += 5
            while stream[position] != ";":
                name = stream[position]
                if name != ",":
                    if token != "wire":
                        ports[name] = token
                    if width:
                        widths[name] = width
                position += 1
            position += 1
            continue
        if token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise SystemExit("eco_cones: assign statements are not expected in %s" % path)
            while token != "endmodule" and stream[position] != ";":
                position += 1
            position += 1
            continue
        master, name = token, stream[position + 1]
        if stream[position + 2] != "(":
            raise SystemExit("eco_cones: cannot read %s near %s %s" % (path, master, name))
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != ".":
                raise SystemExit("eco_cones: positional connection at %s in %s" % (name, path))
            pin = stream[position + 1]
            position += 3
            items = []
            depth = 0
            while not (stream[position] == ")" and depth == 0):
                if stream[position] in "{":
                    depth += 1
                elif stream[position] == "}":
                    depth -= 1
                elif stream[position] != ",":
                    items.append(stream[position])
                position += 1
            position += 1
            bits = expand(items)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        position += 2
        instances[name] = (master, pins)
    return ports, instances


def pin_direction(liberty, master, pin):
    cell = liberty.get(master)
    if cell is None:
        raise SystemExit("eco_cones: no Liberty view of %s" % master)
    base = pin.split("[")[0]
    direction = cell["pins"].get(pin) or cell["pins"].get(base)
    if direction is None:
        raise SystemExit("eco_cones: %s has no pin %s in its Liberty view" % (master, pin))
    return direction


class Design:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path, liberty)
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(liberty, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cache = {}
        self.shapes = {}

    def is_leaf(self, name):
        cell = self.liberty[self.instances[name][0]]
        return cell["state"] or cell["macro"]

    def points(self):
        """Compare points: inputs of leaves and output ports, by a name common to both netlists."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf(name):
                continue
            for pin, net in pins.items():
                if pin_direction(self.liberty, master, pin) != "output":
                    found["%s/%s" % (name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found["port/" + port] = port
        return found

    def source(self, net):
        if net.startswith("1'b"):
            return ("constant", net)
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_leaf(name):
                return ("leaf", name, pin)
            return ("gate", name, pin)
        if self.ports.get(net) == "input" or net.split("[")[0] in self.ports:
            return ("port", net)
        return ("undriven", net)

    def signature(self, net):
        """Values of a net under random values of the cone's leaves, the same in both netlists."""
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            kind = self.source(current)
            if kind[0] == "constant":
                self.cache[current] = MASK if kind[1] == "1'b1" else 0
            elif kind[0] == "leaf":
                master = self.instances[kind[1]][0]
                if kind[2] in ("Q_N", "QN"):
                    self.cache[current] = MASK ^ random_bits(kind[1] + "/Q")
                else:
                    self.cache[current] = random_bits(kind[1] + "/" + kind[2])
            elif kind[0] in ("port", "undriven"):
                self.cache[current] = random_bits(kind[0] + "/" + current)
            else:
                master, pins = self.instances[kind[1]]
                inputs = {pin: bit for pin, bit in pins.items()
                          if pin_direction(self.liberty, master, pin) != "output"}
                waiting = [bit for bit in inputs.values() if bit not in self.cache]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = self.liberty[master]["functions"].get(kind[2])
                if function is None:
                    raise SystemExit("eco_cones: %s has no function for pin %s" % (master, kind[2]))
                values = {pin: self.cache[bit] for pin, bit in inputs.items()}
                self.cache[current] = evaluate(function, values)
            stack.pop()
        return self.cache[net]

    def structure(self, net):
        """Structure of a net's cone, with buffers and drive strengths left out."""
        if net in self.shapes:
            return self.shapes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            kind = self.source(current)
            if kind[0] != "gate":
                self.shapes[current] = kind
                stack.pop()
                continue
            master, pins = self.instances[kind[1]]
            inputs = sorted((pin, bit) for pin, bit in pins.items()
                            if pin_direction(self.liberty, master, pin) != "output")
            waiting = [bit for _, bit in inputs if bit not in self.shapes]
            if waiting:
                stack.extend(waiting)
                continue
            function = re.sub(r"_\d+$", "", master)
            if function == "sg13g2_buf":
                self.shapes[current] = self.shapes[inputs[0][1]]
            else:
                self.shapes[current] = hash((function, kind[2], tuple((pin, self.shapes[bit]) for pin, bit in inputs)))
            stack.pop()
        return self.shapes[net]

    def cone(self, net):
        """Gates of a net's cone, and its leaf nets."""
        gates = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            kind = self.source(current)
            if kind[0] != "gate":
                leaves.add(current)
                continue
            if kind[1] in gates:
                continue
            gates.add(kind[1])
            master, pins = self.instances[kind[1]]
            for pin, bit in pins.items():
                if pin_direction(self.liberty, master, pin) != "output":
                    stack.append(bit)
        return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the frozen release's finished layout")
    parser.add_argument("--changed", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of cells")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of macros and blocks")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--max-fanout", type=int, default=8, help="the cells' fanout limit")
    parser.add_argument("--tcl", required=True, help="data for the layout's ECO script")
    parser.add_argument("--report", required=True, help="changed points, cone sizes and targets")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.lib)
    for path in arguments.macro_lib:
        for name, cell in read_liberty([path]).items():
            cell["macro"] = True
            liberty[name] = cell

    release = Design(arguments.release, liberty)
    changed = Design(arguments.changed, liberty)
    release_points = release.points()
    changed_points = changed.points()
    missing = sorted(set(changed_points) - set(release_points))
    if missing:
        raise SystemExit("eco_cones: %d compare points of the changed netlist are not in the start, such as %s; "
                         "the ECO adds no register, macro or port" % (len(missing), missing[:3]))

    # Changed points
    differing = sorted(point for point in changed_points
                       if release.signature(release_points[point]) != changed.signature(changed_points[point]))
    if not differing:
        raise SystemExit("eco_cones: no compare point differs, so there is nothing to change")

    # Nets of the start by their cones; a net that the change needs and the
    # start already has is read where it is
    # Equal values on random patterns do not prove two nets equal (a counter's
    # next bit matches the bit itself on nearly every pattern), so a net is
    # only read where its cone has the same structure, leaves by name.
    existing = {}
    for net in sorted(set(release.driver) | set(release.loads)):
        existing.setdefault(release.structure(net), []).append(net)

    def preference(net):
        kind = release.source(net)
        if kind[0] == "port":
            return (2, net)
        if kind[0] == "gate" and release.instances[kind[1]][0].startswith("sg13g2_buf"):
            return (1, net)
        return (0, net)

    # A net of the start is read only while its readers stay under the kit's
    # fanout limit; otherwise the changed netlist's gate is copied, so that the
    # change adds no buffer and resizes no cell of the start.
    added_loads = {}

    def load_count(net):
        return len([1 for name, _ in release.loads.get(net, [])
                    if not release.instances[name][0].startswith("sg13g2_antenna")]) + added_loads.get(net, 0)

    def found(net, readers):
        candidates = existing.get(changed.structure(net))
        if not candidates:
            return None
        free = [candidate for candidate in candidates if load_count(candidate) + readers <= arguments.max_fanout]
        if free:
            choice = min(free, key=lambda candidate: (preference(candidate), load_count(candidate)))
        elif changed.source(net)[0] == "gate":
            return None
        else:
            # a register or port at its limit: a new buffer takes the change's readers
            choice = min(candidates, key=lambda candidate: (load_count(candidate), preference(candidate)))
            if load_count(choice) + 1 > arguments.max_fanout:
                print("eco_cones: %s is read past the fanout limit at %s" % (net, choice))
            else:
                buffer = "%sfanout_%d" % (arguments.prefix, len(buffers))
                output = buffer + "_x"
                buffers[buffer] = ("sg13g2_buf_2", {"A": "start:" + choice, "X": output})
                drives["start:" + choice] = ("net", choice)
                drives[output] = ("new", output)
                added_loads[choice] = added_loads.get(choice, 0) + 1
                return ("buffer", output)
        added_loads[choice] = added_loads.get(choice, 0) + readers
        return choice

    # New gates: the changed cones up to the nets that the start has
    new_gates = {}
    buffers = {}
    reused = set()
    drives = {}
    # readers of each net within the change
    within = {}
    for point in differing:
        within[changed_points[point]] = within.get(changed_points[point], 0) + 1
    for gate in sorted(set().union(*(changed.cone(changed_points[point])[0] for point in differing))):
        master, pins = changed.instances[gate]
        for pin, bit in pins.items():
            if pin_direction(liberty, master, pin) != "output":
                within[bit] = within.get(bit, 0) + 1

    for point in differing:
        stack = [changed_points[point]]
        while stack:
            net = stack.pop()
            if net in drives:
                continue
            match = found(net, within.get(net, 1))
            if isinstance(match, tuple):
                drives[net] = ("new", match[1])
                continue
            if match is not None:
                drives[net] = ("net", match)
                reused.add(match)
                continue
            kind = changed.source(net)
            if kind[0] != "gate":
                raise SystemExit("eco_cones: %s (%s) of the changed netlist has no equal in the start" % (net, kind[0]))
            drives[net] = ("new", arguments.prefix + net)
            new_gates[kind[1]] = changed.instances[kind[1]]
            master, pins = changed.instances[kind[1]]
            for pin, bit in pins.items():
                if pin_direction(liberty, master, pin) != "output":
                    stack.append(bit)

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by flow/eco_cones.py from %s and %s; do not edit\n"
                  % (arguments.release, arguments.changed))
        out.write("set eco_cells {\n")
        for gate, (master, pins) in sorted(buffers.items()):
            connections = ["{%s %s %s}" % (pin, drives[net][0], tcl_word(drives[net][1])) for pin, net in sorted(pins.items())]
            out.write("  {%s %s {%s}}\n" % (tcl_word(gate), master, " ".join(connections)))
        for gate in sorted(new_gates):
            master, pins = new_gates[gate]
            connections = []
            for pin in sorted(pins):
                net = pins[pin]
                if net not in drives:
                    # an output that nothing of the change reads
                    continue
                connections.append("{%s %s %s}" % (pin, drives[net][0], tcl_word(drives[net][1])))
            out.write("  {%s %s {%s}}\n" % (tcl_word(arguments.prefix + gate), master, " ".join(connections)))
        out.write("}\n")
        out.write("set eco_points {\n")
        old_inputs = set()
        for point in differing:
            if point.startswith("port/"):
                raise SystemExit("eco_cones: output port %s changed; the ECO script drives cell pins only" % point)
            name, pin = point.rsplit("/", 1)
            net = changed_points[point]
            old_inputs.add(release_points[point])
            out.write("  {%s %s %s %s}\n" % (tcl_word(name), pin, drives[net][0], tcl_word(drives[net][1])))
        out.write("}\n")

    # Logic of the start that nothing reads once the changed points have new inputs
    cut = set()
    for point in differing:
        name, pin = point.rsplit("/", 1)
        cut.add((name, pin))
    removed = set()

    def readers(net):
        count = 1 if release.ports.get(net) == "output" else 0
        for name, pin in release.loads.get(net, []):
            if (name, pin) in cut or name in removed or release.instances[name][0].startswith("sg13g2_antenna"):
                continue
            count += 1
        return count

    dead_nets = set()
    stack = list(old_inputs)
    while stack:
        net = stack.pop()
        if net in dead_nets or readers(net) > 0 or net not in release.driver:
            continue
        name, _ = release.driver[net]
        master, pins = release.instances[name]
        if release.is_leaf(name) or name in removed:
            continue
        outputs = [bit for pin, bit in pins.items() if pin_direction(liberty, master, pin) == "output"]
        if any(readers(bit) > 0 for bit in outputs if bit != net):
            continue
        removed.add(name)
        for other, _ in release.loads.get(net, []):
            if release.instances[other][0].startswith("sg13g2_antenna"):
                removed.add(other)
        dead_nets.add(net)
        stack.extend(bit for pin, bit in pins.items() if pin_direction(liberty, master, pin) != "output")

    # Targets: new and removed cells, and the nets that get new wires (the new
    # nets, the nets of the start that gain or lose loads, and the dead nets)
    new_nets = sorted(set(name for kind, name in drives.values() if kind == "new"))
    report = {
        "changed_points": differing,
        "cells_added": len(new_gates) + len(buffers),
        "nets_new": len(new_nets),
        "nets_reused": len(reused),
        "cells_removed": len(removed),
        "nets_dead": len(dead_nets),
        "nets_rerouted": len(new_nets) + len(reused | old_inputs | dead_nets),
        "cells_by_master": count_masters(dict(new_gates, **buffers)),
    }
    with open(arguments.report, "w") as out:
        json.dump(report, out, indent=1, sort_keys=True)
        out.write("\n")
    print("eco_cones: %d changed points, %d new cells, %d cells of the start removed, %d new nets, "
          "%d nets of the start read, %d dead" % (len(differing), len(new_gates) + len(buffers), len(removed), len(new_nets),
                                                 len(reused), len(dead_nets)))
    for point in differing:
        print("  " + point)


def count_masters(gates):
    counts = {}
    for gate in gates:
        master = gates[gate][0]
        counts[master] = counts.get(master, 0) + 1
    return counts


def tcl_word(text):
    return "{%s}" % text


if __name__ == "__main__":
    sys.exit(main())
