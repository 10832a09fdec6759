#!/usr/bin/env python3
# Chain order as bench data

import argparse
import re
import sys


def verilog_name(segment):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", segment):
        return segment
    return "\\" + segment + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True)
    parser.add_argument("--lengths", required=True, help="listed lengths, as 0:1343,1:1342")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in")
    parser.add_argument("--root", required=True, help="bench module and DUT instance, as tb.u_dut")
    parser.add_argument("--package", required=True)
    parser.add_argument("--probes", required=True)
    args = parser.parse_args()

    lengths = dict(tuple(int(text) for text in item.split(":")) for item in args.lengths.split(","))
    chains = {}
    out_inversion = {}
    flops = []
    for line in open(args.order):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chain":
            chains[int(fields[1])] = int(fields[2])
            out_inversion[int(fields[1])] = int(fields[3])
        elif fields[0] == "flop":
            flops.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if sorted(chains) != sorted(lengths):
        raise ValueError(f"order file has chains {sorted(chains)}, the chain list has {sorted(lengths)}")

    # package of chain and probe data
    ports = sorted(chains)
    with open(args.package, "w") as package:
        package.write("// Scan chain data\n\npackage scan_chains;\n\n")
        package.write(f"  localparam int PORTS = {args.ports};\n")
        package.write(f"  localparam int CHAINS = {len(ports)};\n")
        package.write(f"  localparam int CHAIN_PORT [CHAINS] = '{{{', '.join(str(port) for port in ports)}}};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(lengths[port]) for port in ports)}}};\n")
        package.write(f"  localparam bit CHAIN_OUT_INVERT [CHAINS] = "
                      f"'{{{', '.join(str(out_inversion[port]) for port in ports)}}};\n")
        package.write(f"  localparam int MAX_LENGTH = {max(lengths.values())};\n")
        package.write(f"  localparam int PROBES = {len(flops)};\n")
        columns = {
            "int PROBE_CHAIN": [str(ports.index(chain)) for chain, _, _, _ in flops],
            "int PROBE_POSITION": [str(position) for _, position, _, _ in flops],
            "bit PROBE_INVERT": [str(invert) for _, _, invert, _ in flops],
            "bit PROBE_RESET_SYNC": [str(int("reset_sync" in name)) for _, _, _, name in flops],
        }
        for declaration, values in columns.items():
            package.write(f"  localparam {declaration} [PROBES] = '{{\n")
            for start in range(0, len(values), 32):
                tail = "," if start + 32 < len(values) else ""
                package.write("    " + ", ".join(values[start:start + 32]) + tail + "\n")
            package.write("  };\n")
        package.write("  localparam string PROBE_NAME [PROBES] = '{\n")
        package.write(",\n".join(f'    "{name}"' for _, _, _, name in flops) + "\n  };\n")
        package.write("\nendpackage\n")

    # module that reads every chain flop by its hierarchical name
    with open(args.probes, "w") as probes:
        probes.write("// Scan flop probes\n\nmodule scan_probes (\n")
        probes.write(f"  output logic [{len(flops) - 1}:0] value\n);\n\n")
        for index, (_, _, _, name) in enumerate(flops):
            path = ".".join([args.root] + [verilog_name(segment) for segment in name.split("/")])
            probes.write(f"  assign value[{index}] = {path}.Q;\n")
        probes.write("\nendmodule\n")
    print(f"chain_view: {len(ports)} chains, {len(flops)} probes, "
          f"{sum('reset_sync' in name for _, _, _, name in flops)} reset synchronizer flops")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        print(f"chain_view: FAIL {error}")
        sys.exit(1)
