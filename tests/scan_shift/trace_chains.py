#!/usr/bin/env python3
# Scan chain tracing on a placed netlist

import argparse
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb|clkbuf)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "scan_out"}


def plain(name):
    return name.replace("\\", "").strip()


def split_bits(expression):
    """Return the bits of a connection, least significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [plain(part) for part in reversed(parts)]
    return [plain(expression)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[plain(name)] = direction
            else:
                for index in range(int(low), int(high) + 1):
                    ports[f"{plain(name)}[{index}]"] = direction
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body, re.S):
            pins[pin] = split_bits(expression) if expression.strip() else []
        instances[plain(name)] = (cell, pins)
    return instances, ports


def build_drivers(instances, ports):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for index, net in enumerate(bits):
                    drivers[net] = (name, pin, index)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port, 0)
    return drivers


def read_order(path):
    chains = {}
    out_invert = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chain":
            chains.setdefault(int(fields[1]), [])
            out_invert[int(fields[1])] = int(fields[3])
        elif fields[0] == "flop":
            chains.setdefault(int(fields[1]), []).append((int(fields[3]), fields[4]))
    return chains, out_invert


def trace(instances, ports, drivers, blocks, port_index):
    """Walk chain port_index back from scan_out to scan_in; return flops in shift order and the output inversion."""
    output = f"scan_out[{port_index}]"
    if output not in ports:
        raise ValueError(f"port {output} is missing")

    # collect flops from the output back, each with the inversion of the hop behind it
    backwards = []
    inversion = 0
    net = output
    while True:
        if len(backwards) > 1_000_000:
            raise ValueError(f"chain {port_index} does not end")
        if net not in drivers:
            raise ValueError(f"chain {port_index}: net {net} has no driver")
        name, pin, index = drivers[net]
        if name is None:
            if pin != f"scan_in[{port_index}]":
                raise ValueError(f"chain {port_index} starts at {pin}")
            break
        cell, pins = instances[name]
        if BUFFER.match(cell):
            net = pins["A"][0]
        elif INVERTER.match(cell):
            inversion ^= 1
            net = pins["A"][0]
        elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            backwards.append([name, inversion ^ (pin == "Q_N")])
            inversion = 0
            net = pins["SCD"][0]
        elif cell in blocks and pin == "scan_out":
            chains, out_inversion = blocks[cell]
            inner = chains[index]
            if not inner:
                raise ValueError(f"chain {port_index}: block {name} chain {index} is empty")
            hops = [inner[position + 1][0] ^ inner[position][0] for position in range(len(inner) - 1)]
            hops.append(out_inversion[index] ^ inner[-1][0])
            hops[-1] ^= inversion
            for position in range(len(inner) - 1, -1, -1):
                backwards.append([f"{name}/{inner[position][1]}", hops[position]])
            inversion = inner[0][0]
            net = pins["scan_in"][index]
        else:
            raise ValueError(f"chain {port_index}: {cell} {name} pin {pin} is not on a scan path")

    # turn the hops into inversions from scan_in, in shift order
    flops = []
    cumulative = inversion
    for name, hop in reversed(backwards):
        flops.append((cumulative, name))
        cumulative ^= hop
    return flops, cumulative


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="port indexes, as 0,1")
    parser.add_argument("--block", action="append", default=[], help="MODULE=ORDER of a hardened block")
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    instances, ports = read_netlist(args.netlist)
    drivers = build_drivers(instances, ports)
    blocks = {}
    for item in args.block:
        module, path = item.split("=", 1)
        blocks[module] = read_order(path)

    chained = set()
    with open(args.order, "w") as order:
        for index in (int(text) for text in args.chains.split(",")):
            flops, out_invert = trace(instances, ports, drivers, blocks, index)
            chained.update(name for _, name in flops)
            order.write(f"chain\t{index}\t{len(flops)}\t{out_invert}\n")
            for position, (invert, name) in enumerate(flops):
                order.write(f"flop\t{index}\t{position}\t{invert}\t{name}\n")
            print(f"trace_chains: chain {index}: {len(flops)} flops, {flops[0][1] if flops else '-'} "
                  f"to {flops[-1][1] if flops else '-'}, output inversion {out_invert}")

    # flops of this level left out of every chain
    left_out = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell) and name not in chained)
    plain_flops = sorted(name for name, (cell, _) in instances.items() if re.match(r"sg13g2_(dfr|dll|dlh)", cell))
    print(f"trace_chains: {len(left_out)} scan flops outside every chain{': ' + ', '.join(left_out[:8]) if left_out else ''}")
    print(f"trace_chains: {len(plain_flops)} flops or latches without scan{': ' + ', '.join(plain_flops[:8]) if plain_flops else ''}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"trace_chains: FAIL {error}")
        sys.exit(1)
