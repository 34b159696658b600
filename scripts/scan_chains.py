#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain lengths and polarity traced from netlists
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.DOTALL)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7")
LATCH = re.compile(r"^DLLx\d|^DHLx\d")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.sinks = defaultdict(list)
        self.port_nets = {}

    def bits(self, port):
        msb, lsb = self.ports[port][1]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, modules):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)

    module = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            module = None
            if not words:
                continue
            statement = statement.replace("endmodule", "", 1)
        if words[0] == "module":
            module = Module(net_name(words[1].split("(")[0]))
            modules[module.name] = module
            continue
        if module is None:
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            span = (int(msb), int(lsb)) if msb is not None else (None, None)
            for name in names.split(","):
                module.ports[net_name(name)] = (direction, span)
            continue
        if words[0] in ("wire", "reg", "tri"):
            continue
        if words[0] == "assign":
            raise ChainError(f"{path}: assign statements are not traced")

        instance = INSTANCE.match(statement)
        if not instance:
            raise ChainError(f"{path}: unparsed statement '{' '.join(words)[:80]}'")
        cell, name, body = instance.groups()
        pins = {}
        for pin, connection in PIN.findall(body):
            connection = connection.strip()
            if connection.startswith("{"):
                pins[pin] = [net_name(part) for part in connection[1:-1].split(",")]
            elif connection:
                pins[pin] = [net_name(connection)]
        module.instances[net_name(name)] = (net_name(cell), pins)
    return modules


def connect(modules):
    for module in modules.values():
        for port, (direction, _) in module.ports.items():
            for bit in module.bits(port):
                module.port_nets[bit] = direction
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    pin_bits = child.bits(pin)
                    if len(pin_bits) != len(nets):
                        raise ChainError(f"{module.name}/{name}: {pin} has {len(nets)} of {len(pin_bits)} bits")
                    direction = child.ports[pin][0]
                else:
                    pin_bits = [pin] * len(nets)
                    direction = "output" if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN") else "input"
                if direction == "output":
                    continue
                for pin_bit, net in zip(pin_bits, nets):
                    module.sinks[net].append((name, pin_bit))


def output_net(module, instance, pin):
    nets = module.instances[instance][1].get(pin)
    if not nets:
        raise ChainError(f"{module.name}/{instance}: {pin} is not connected")
    return nets[0]


# Chain elements that a net reaches through buffers and inverters
def next_elements(module, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.port_nets.get(net) == "output" and net.startswith("scan_out"):
            found.append(("port", net, inverted))
        for instance, pin in module.sinks.get(net, []):
            cell = module.instances[instance][0]
            if BUFFER.match(cell) and pin == "A":
                pending.append((output_net(module, instance, "Y"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((output_net(module, instance, "Y"), inverted ^ 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif LATCH.match(cell) and pin == "D" and "scan_lockup" in instance:
                found.append(("latch", instance, inverted))
            elif pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted))
    return found


def trace(modules, module, chain, traced):
    start = f"scan_in[{chain}]"
    if start not in module.port_nets:
        raise ChainError(f"{module.name}: no port {start}")
    net = start
    flops = 0
    inverted = 0
    latches = 0
    visited = set()
    while True:
        found = next_elements(module, net)
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            raise ChainError(f"{module.name} chain {chain}: {net} reaches {names}")
        kind, element, polarity = found[0]
        inverted ^= polarity
        if kind == "port":
            return {"flops": flops, "inverted": inverted, "latches": latches, "end": element}
        if element in visited:
            raise ChainError(f"{module.name} chain {chain}: loop at {element}")
        visited.add(element)
        if kind == "flop":
            flops += 1
            inverted ^= 1
            net = output_net(module, element, "QN")
        elif kind == "latch":
            latches += 1
            net = output_net(module, element, "Q")
        else:
            instance, pin = element
            cell = module.instances[instance][0]
            if cell not in traced:
                raise ChainError(f"{module.name}/{instance}: no netlist for {cell}")
            index = int(pin[len("scan_in["):-1])
            inner = traced[cell][index]
            if inner["end"] != f"scan_out[{index}]":
                raise ChainError(f"{cell} chain {index} ends at {inner['end']}")
            flops += inner["flops"]
            latches += inner["latches"]
            inverted ^= inner["inverted"]
            child = modules[cell]
            position = child.bits("scan_out").index(f"scan_out[{index}]")
            net = module.instances[instance][1]["scan_out"][position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlist:
            read_netlist(path, modules)
        connect(modules)
        if args.top not in modules:
            raise ChainError(f"no module {args.top}")

        # Blocks below the top first
        traced = {}
        for name, module in modules.items():
            if name == args.top or "scan_in" not in module.ports:
                continue
            width = len(module.bits("scan_in"))
            traced[name] = [trace(modules, module, chain, traced) for chain in range(width)]
        top = modules[args.top]
        chains = [trace(modules, top, chain, traced) for chain in range(args.chains)]
        width = len(top.bits("scan_in"))
        if width != args.chains:
            raise ChainError(f"{args.top} has {width} scan inputs, {args.chains} expected")
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: scan chains not traced: {error}")
        return 1

    print("netlists " + " ".join(args.netlist))
    print(f"{'chain':<6} {'flops':>6} {'latches':>8} {'inverted':>9}  end")
    for index, chain in enumerate(chains):
        print(f"{index:<6} {chain['flops']:>6} {chain['latches']:>8} {chain['inverted']:>9}  {chain['end']}")
        if chain["end"] != f"scan_out[{index}]":
            print(f"FAIL: chain {index} ends at {chain['end']}")
            return 1
        if chain["flops"] == 0:
            print(f"FAIL: chain {index} holds no flop")
            return 1

    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for index, chain in enumerate(chains):
            handle.write(f"+length{index}={chain['flops']}\n")
            handle.write(f"+inverted{index}={chain['inverted']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
