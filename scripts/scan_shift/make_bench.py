#!/usr/bin/env python3
import argparse
import re
import sys

HELD_LOW = {"jtag_tck", "jtag_trst_n"}
TEST_PORTS = {"scan_en", "test_mode", "scan_in", "scan_out"}


def module_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = int(msb) - int(lsb) + 1 if msb is not None else 1
                ports.append((direction, name, width))
            elif re.match(r"\s*(wire|sg13g2_|RM_|ledge_|assign|endmodule)", line):
                break
    if not ports:
        sys.exit(f"no ports of module {top} in {netlist}")
    return ports


def chain_lengths(report):
    lengths = {}
    with open(report) as text:
        for line in text:
            if not line.strip():
                continue
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first\s+\S+\s+last\s+\S+\s*$", line)
            if not match:
                sys.exit(f"{report}: unparsed line: {line.rstrip()}")
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        sys.exit(f"{report}: no chains")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the top level")
    parser.add_argument("--block-chains", help="scan chain report of the partition, whose chains pass through the top")
    parser.add_argument("--block-count", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.top)
    widths = {name: width for _, name, width in ports}
    for name in TEST_PORTS:
        if name not in widths:
            sys.exit(f"{args.top} has no port {name}")
    chains = widths["scan_in"]
    if widths["scan_out"] != chains:
        sys.exit("scan_in and scan_out differ in width")

    # chain c of partition b is top chain 12b+c
    lengths = chain_lengths(args.chains)
    if args.block_chains:
        block = chain_lengths(args.block_chains)
        per_block = len(block)
        for index in range(args.block_count):
            for chain, length in block.items():
                top_chain = index * per_block + chain
                if top_chain in lengths:
                    sys.exit(f"chain {top_chain} is both a top chain and a partition chain")
                lengths[top_chain] = length
    missing = [chain for chain in range(chains) if chain not in lengths]
    extra = [chain for chain in lengths if chain >= chains]
    if missing or extra:
        sys.exit(f"chains without a length: {missing}, lengths without a port: {extra}")

    clocks = [name for _, name, _ in ports if name.startswith("clk_")]
    resets = [name for _, name, _ in ports if re.fullmatch(r"rst_\w+_n", name)]
    if not clocks or not resets:
        sys.exit("no clock or reset ports found")

    lines = [
        f"localparam int CHAINS = {chains};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[chain]) for chain in range(chains)) + "};",
        f"localparam int MAX_LENGTH = {max(lengths.values())};",
        "",
    ]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"{kind} {vector}{name};")
    lines.append("")

    connections = ",\n".join(f"  .{name}({name})" for _, name, _ in ports)
    lines += [f"{args.top} dut (", connections, ");", ""]

    lines.append("task automatic drive_clocks(input logic level);")
    lines += [f"  {name} = level;" for name in clocks]
    lines += ["endtask", ""]

    lines.append("task automatic drive_resets(input logic level);")
    lines += [f"  {name} = level;" for name in resets]
    lines += ["endtask", ""]

    lines.append("task automatic drive_inputs();")
    for direction, name, width in ports:
        if direction != "input" or name in clocks or name in resets or name in TEST_PORTS:
            continue
        if name in HELD_LOW:
            lines.append(f"  {name} = '0;")
        else:
            words = (width + 31) // 32
            value = ", ".join(["$urandom"] * words)
            lines.append(f"  {name} = {width}'({{{value}}});")
    lines += ["endtask", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
