#!/usr/bin/env python3
"""Scan chain tracer."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
SCAN_FLOP = re.compile(r"SDF([HL])x\w*_ASAP7_75t_\w+$")
OTHER_STATE = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"AND2x\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name" if SIMPLE_NAME.match(value) else "escaped"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [f"const{(value >> index) & 1}" for index in range(31, -1, -1)]
    width, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = [str(b) for b in bin(int(digits))[2:]]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * bits_per_digit
            else:
                bits += list(format(int(digit, 16), f"0{bits_per_digit}b"))
    width = int(width) if width else len(bits)
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["const" + bit for bit in bits[len(bits) - width:]]


class Netlist:
    def __init__(self, text, top):
        self.tokens = tokenize(text)
        self.index = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.read_module(top)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token

    def read_module(self, top):
        while self.peek()[0] != "end":
            if self.take()[1] == "module" and self.peek()[1] == top:
                break
        else:
            raise NetlistError(f"no module {top}")
        self.take()
        while self.take()[1] != ";":
            pass
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.read_declaration()
            elif value == "assign":
                self.read_assign()
            elif kind in ("name", "escaped"):
                self.read_instance()
            else:
                raise NetlistError(f"unexpected {value!r} (token {self.index})")

    def read_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def read_declaration(self):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        bus = self.read_range() if self.peek()[1] == "[" else None
        while True:
            kind, name = self.take()
            key = name if kind == "name" else "\\" + name
            if bus:
                self.ranges[key] = bus
            if direction == "input":
                self.inputs += self.expand_name(key)
            elif direction == "output":
                self.outputs += self.expand_name(key)
            if self.take()[1] == ";":
                break

    def expand_name(self, key):
        if key not in self.ranges:
            return [key]
        high, low = self.ranges[key]
        step = -1 if high >= low else 1
        return [f"{key}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.read_expression()
                if self.take()[1] == "}":
                    return bits
        if value == ")":
            return []
        self.take()
        if kind == "number":
            return constant_bits(value)
        key = value if kind == "name" else "\\" + value
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{key}[{bit}]" for bit in range(high, low + step, step)]
        return self.expand_name(key)

    def read_assign(self):
        self.take("assign")
        while True:
            left = self.read_expression()
            self.take("=")
            right = self.read_expression()
            if len(right) < len(left):
                right = ["const0"] * (len(left) - len(right)) + right
            self.aliases += list(zip(left, right[len(right) - len(left):]))
            if self.take()[1] == ";":
                return

    def read_instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0 and value == ")":
                    break
        kind, name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.read_expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} declared twice")
        self.instances[name] = (cell, pins)


class Connectivity:
    def __init__(self, netlist):
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        for port in netlist.outputs:
            self.output_ports[self.find(port)].append(port)
        self.cells = {}
        for name, (cell, pins) in netlist.instances.items():
            self.cells[name] = (cell, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
            for pin, bits in pins.items():
                if len(bits) == 1 and not self.is_output(cell, pin):
                    self.loads[self.find(bits[0])].append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        if SCAN_FLOP.match(cell) or OTHER_STATE.match(cell):
            return pin in ("Q", "QN")
        if CLOCK_GATE.match(cell):
            return pin == "GCLK"
        return pin in ("Y", "L", "H", "CON", "SN")

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net in self.parent and self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep constants as the root, so a tie stays visible
        if first.startswith("const"):
            first, second = second, first
        self.parent[first] = second

    def pin(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def buffered(self, net):
        """Nets that carry net through buffers, without inversion."""
        found = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance][0]
                if BUFFER.match(cell) and pin == "A":
                    output = self.pin(instance, "Y")
                    if output and output not in found:
                        found.add(output)
                        pending.append(output)
        return found

    def reach(self, net, test_mode_nets, scan_outputs):
        """Scan inputs and scan outputs that net reaches through buffers,
        inverters and the test-mode gate, each with its inversion."""
        reached = []
        pending = [(net, 0, False)]
        seen = set()
        while pending:
            current, inversions, gated = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.output_ports.get(current, []):
                if port in scan_outputs:
                    reached.append(("port", port, inversions, gated))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", instance, inversions, gated))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.pin(instance, "Y")
                    if output:
                        pending.append((output, inversions + bool(INVERTER.match(cell)), gated))
                elif AND_GATE.match(cell) and pin in ("A", "B"):
                    other = self.pin(instance, "B" if pin == "A" else "A")
                    output = self.pin(instance, "Y")
                    if other in test_mode_nets and output:
                        pending.append((output, inversions, True))
        return reached


def trace(netlist_path, top, chains):
    with open(netlist_path) as handle:
        netlist = Netlist(handle.read(), top)
    wiring = Connectivity(netlist)
    failures = []

    # Find the scan enable and test mode trees
    for port in ["scan_en", "test_mode"] + [f"scan_in[{k}]" for k in range(chains)]:
        if port not in netlist.inputs:
            raise NetlistError(f"no input port {port}")
    for k in range(chains):
        if f"scan_out[{k}]" not in netlist.outputs:
            raise NetlistError(f"no output port scan_out[{k}]")
    scan_outputs = {f"scan_out[{k}]" for k in range(chains)}
    scan_enable_nets = wiring.buffered(wiring.find("scan_en"))
    test_mode_nets = wiring.buffered(wiring.find("test_mode"))

    # Sort the state elements
    scan_flops = {}
    for name, (cell, _) in netlist.instances.items():
        match = SCAN_FLOP.match(cell)
        if match:
            scan_flops[name] = match.group(1)
        elif OTHER_STATE.match(cell):
            failures.append(f"{name} ({cell}) is not a scan flop")

    # Check every scan enable
    for name in sorted(scan_flops):
        if wiring.pin(name, "SE") not in scan_enable_nets:
            failures.append(f"SE of {name} is not driven by scan_en")
    for name, (cell, _) in sorted(netlist.instances.items()):
        if CLOCK_GATE.match(cell) and wiring.pin(name, "SE") not in scan_enable_nets:
            failures.append(f"SE of clock gate {name} is not driven by scan_en")

    # Walk every chain
    owner = {}
    results = []
    for k in range(chains):
        order = []
        inversions = 0
        net = wiring.find(f"scan_in[{k}]")
        ended = False
        while not ended:
            reached = wiring.reach(net, test_mode_nets, scan_outputs)
            flops = [item for item in reached if item[0] == "flop"]
            ports = [item for item in reached if item[0] == "port"]
            where = f"scan_in[{k}]" if not order else order[-1]
            if len(flops) > 1:
                names = ", ".join(item[1] for item in flops[:4])
                failures.append(f"chain {k} forks after {where} into {names}")
                break
            if flops and ports:
                failures.append(f"chain {k} reaches both {flops[0][1]} and port {ports[0][1]} after {where}")
                break
            if flops:
                _, name, link_inversions, gated = flops[0]
                if gated:
                    failures.append(f"chain {k} passes the test-mode gate before {name}")
                if name in owner:
                    failures.append(f"{name} is on chain {owner[name]} and again on chain {k}")
                    break
                owner[name] = k
                order.append(name)
                inversions += link_inversions + 1
                net = wiring.pin(name, "QN")
                if net is None:
                    failures.append(f"{name} has no QN connection")
                    break
                continue
            if not ports:
                failures.append(f"chain {k} is broken after {where}: no scan input or scan_out is reached")
                break
            _, port, link_inversions, gated = ports[0]
            if port != f"scan_out[{k}]" or len(ports) > 1:
                failures.append(f"chain {k} ends at {', '.join(item[1] for item in ports)}, not scan_out[{k}]")
                break
            if not gated:
                failures.append(f"chain {k} reaches scan_out[{k}] without the test-mode gate")
            inversions += link_inversions
            ended = True
        if not ended:
            results.append(None)
            continue

        # Find the cycles from scan_in to scan_out
        # Time counts in half cycles from the rising edge after which scan_in
        # changes. A flop captures on its own next edge, so a chain that
        # starts with a falling-edge flop gains half a cycle.
        time = 0
        for position, name in enumerate(order):
            edge = scan_flops[name]
            time += 1 if (time % 2 == 0) == (edge == "L") else 2
            if position > 0 and edge == "L" and scan_flops[order[position - 1]] == "H":
                failures.append(f"chain {k}: falling-edge {name} follows rising-edge {order[position - 1]}")
        latency = time // 2
        results.append({"order": order, "inversions": inversions, "latency": latency,
                        "falling": sum(scan_flops[name] == "L" for name in order)})

    # Check that each flop is on one chain
    missing = [name for name in sorted(scan_flops) if name not in owner]
    for name in missing[:20]:
        failures.append(f"{name} is on no chain")
    if len(missing) > 20:
        failures.append(f"{len(missing) - 20} more flops are on no chain")
    return scan_flops, results, failures


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dazaifu_mac")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the simulation's plusargs here")
    parser.add_argument("--listing", help="write every chain's flops in order here")
    arguments = parser.parse_args()

    print(f"scan_chains: reading {arguments.netlist}")
    try:
        scan_flops, results, failures = trace(arguments.netlist, arguments.top, arguments.chains)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: ERROR {error}")
        print("SCAN CHAINS FAIL")
        return 1

    # Report the chains
    print(f"scan_chains: {len(scan_flops)} scan flops, "
          f"{sum(edge == 'L' for edge in scan_flops.values())} on the falling edge")
    print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'inversions':>10} {'cycles':>6}")
    for k, result in enumerate(results):
        if result is None:
            print(f"{k:>5} {'broken':>6}")
        else:
            print(f"{k:>5} {len(result['order']):>6} {result['falling']:>7} "
                  f"{result['inversions']:>10} {result['latency']:>6}")
    for failure in failures[:40]:
        print(f"scan_chains: ERROR {failure}")
    if len(failures) > 40:
        print(f"scan_chains: ERROR {len(failures) - 40} more errors")

    if arguments.listing:
        with open(arguments.listing, "w") as handle:
            for k, result in enumerate(results):
                for position, name in enumerate(result["order"] if result else []):
                    handle.write(f"{k} {position} {scan_flops[name]} {name}\n")
    if failures or any(result is None for result in results):
        print("SCAN CHAINS FAIL")
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={arguments.chains}\n")
            for k, result in enumerate(results):
                handle.write(f"+latency{k}={result['latency']}\n+invert{k}={result['inversions'] % 2}\n")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
