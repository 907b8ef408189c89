#!/usr/bin/env python3
# scan chain lengths of a flat netlist, as a Verilog header: scan_chains.py NETLIST HEADER [CHAINS]
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.alias = {}
        self.instances = {}
        self.loads = {}
        self.parse()

    def next(self, expected=None):
        if self.position >= len(self.tokens):
            fail("netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            fail(f"expected '{expected}' but read '{token}' near token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def skip_statement(self):
        while self.next() != ";":
            pass

    def net(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.next()
            nets = self.net()
            while self.next() == ",":
                nets += self.net()
            return nets
        name = self.next()
        if name.startswith("\\"):
            return [name[1:]]
        if re.match(r"\d", name):
            return []
        if self.peek() == "[":
            self.next()
            name += f"[{self.next()}]"
            self.next("]")
        return [name]

    def parse(self):
        self.next("module")
        self.skip_statement()
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.skip_statement()
            elif keyword == "assign":
                left = self.net()
                self.next("=")
                right = self.net()
                self.next(";")
                if len(left) != 1 or len(right) != 1:
                    fail(f"unparsed assign to {left}")
                self.alias[left[0]] = right[0]
            else:
                self.instance(keyword)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(self.resolve(net), []).append((name, pin))

    def instance(self, cell):
        name = self.next().lstrip("\\")
        self.next("(")
        pins = {}
        while self.peek() != ")":
            self.next(".")
            pin = self.next()
            self.next("(")
            pins[pin] = self.net()
            self.next(")")
            if self.peek() == ",":
                self.next()
        self.next(")")
        self.next(";")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def output(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1:
            fail(f"{name} has no net on {pin}")
        return self.resolve(nets[0])


def follow(netlist, net, ports, inverted=False, depth=0):
    found = [("port", port, inverted) for port, port_net in ports.items() if port_net == net]
    if depth > 64:
        fail(f"buffer path from {net} is too deep")
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.instances[name][0]
        if SCAN_FLOP.match(cell) and pin == "SCD":
            found.append(("flop", name, inverted))
        elif LATCH.match(cell) and pin == "D":
            found.append(("latch", name, inverted))
        elif BUFFER.match(cell) and pin == "A":
            found += follow(netlist, netlist.output(name, "X"), ports, inverted, depth + 1)
        elif INVERTER.match(cell) and pin == "A":
            found += follow(netlist, netlist.output(name, "Y"), ports, not inverted, depth + 1)
    return found


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: scan_chains.py NETLIST HEADER [CHAINS]")
    chains = int(sys.argv[3]) if len(sys.argv) == 4 else 8
    try:
        with open(sys.argv[1]) as handle:
            netlist = Netlist(handle.read())
    except OSError as error:
        fail(str(error))

    outputs = {f"scan_out[{i}]": netlist.resolve(f"scan_out[{i}]") for i in range(chains)}
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    chained = set()
    lengths = []
    inversions = []

    # walk each chain from its input port
    for chain in range(chains):
        net = netlist.resolve(f"scan_in[{chain}]")
        where = f"scan_in[{chain}]"
        flops = 0
        latches = 0
        inverted = False
        while True:
            found = follow(netlist, net, outputs, inverted)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                fail(f"chain {chain} after {where} reaches {names}")
            kind, name, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {name}")
                break
            if name in chained:
                fail(f"chain {chain} reaches {name} a second time")
            chained.add(name)
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            net = netlist.output(name, "Q")
            where = name
        if flops == 0:
            fail(f"chain {chain} holds no flop")
        print(f"scan chain {chain}: {flops} flops, {latches} lockup latches{', inverted' if inverted else ''}")
        lengths.append(flops)
        inversions.append(inverted)

    # every scan flop on a chain
    missing = sorted(scan_flops - chained)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    print(f"scan chains: {len(scan_flops)} flops in {chains} chains")

    with open(sys.argv[2], "w") as header:
        header.write("// written by scripts/scan_chains.py\n")
        header.write(f"localparam CHAINS = {chains};\n")
        header.write(f"localparam LONGEST = {max(lengths)};\n")
        values = ", ".join(f"16'd{length}" for length in reversed(lengths))
        header.write(f"localparam [{16 * chains - 1}:0] LENGTHS = {{{values}}};\n")
        bits = "".join("1" if inverted else "0" for inverted in reversed(inversions))
        header.write(f"localparam [{chains - 1}:0] INVERTED = {chains}'b{bits};\n")


if __name__ == "__main__":
    main()
