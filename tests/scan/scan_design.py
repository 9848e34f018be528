#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8


def fail(message):
    print(f"scan_design: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    if not Path(path).is_file():
        fail(f"no chain file {path}")
    chains = {}
    with open(path) as lines:
        header = lines.readline().split()
        if header != ["chain", "position", "instance", "clock"]:
            fail(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(lines, start=2):
            words = line.split()
            if not words:
                continue
            # a fifth word marks a flop on the falling edge, which adds no cycle at a chain's head
            if len(words) not in (4, 5) or not words[0].isdigit() or not words[1].isdigit() \
                    or words[4:] not in ([], ["falling"]):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            chain, position = int(words[0]), int(words[1])
            chains.setdefault(chain, []).append((position, words[2], words[3]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entries in chains.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))):
            fail(f"{path}: chain {chain} has gaps or repeated positions")
    return chains


# scan_chains.txt writes instance names as DEF does, with escaped brackets
def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def expand(chains, partition_chains):
    flops = {}
    for chain, entries in chains.items():
        flops[chain] = []
        for _, instance, _ in entries:
            if "scan_lockup" in instance:
                continue
            match = re.fullmatch(r"(\w+)/scan_in\[(\d+)\]", instance)
            if match:
                if partition_chains is None:
                    fail(f"chain {chain} enters partition {match.group(1)}, but no partition chain file was given")
                if int(match.group(2)) != chain:
                    fail(f"chain {chain} enters {instance}")
                prefix = match.group(1)
                flops[chain] += [f"{prefix}.{verilog_name(name)}" for _, name, _ in partition_chains[chain]
                                 if "scan_lockup" not in name]
            else:
                flops[chain].append(verilog_name(instance))
    return flops


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              text[start.end():end], re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        fail(f"{netlist}: module {top} has no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--clocks", default="clk axil_clk jtag_tck")
    parser.add_argument("--resets", default="rst_n axil_rst_n jtag_trst_n")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    partition = read_chains(options.partition_chains) if options.partition_chains else None
    flops = expand(chains, partition)
    lengths = [len(flops[chain]) for chain in range(CHAINS)]
    if min(lengths) == 0:
        fail("a chain holds no flop")

    clocks = options.clocks.split()
    resets = options.resets.split()
    connections = []
    for direction, width, name in read_ports(options.netlist, options.top):
        if name in clocks:
            value = "scan_clock"
        elif name in resets:
            value = "1'b1"
        elif name == "test_mode":
            value = "1'b1"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    for name in ("scan_en", "scan_in", "scan_out", "test_mode"):
        if not any(f".{name}(" in line for line in connections):
            fail(f"{options.top} has no port {name}")

    out = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int LONGEST = {max(lengths)};",
        "",
        f"{options.top} dut (",
        ",\n".join(connections),
        ");",
        "",
        "logic chain_state [CHAINS][LONGEST];",
        "",
        "task automatic sample_chains();",
    ]
    for chain in range(CHAINS):
        for position, path in enumerate(flops[chain]):
            out.append(f"  chain_state[{chain}][{position}] = dut.{path}.Q;")
    out.append("endtask")
    Path(options.out).write_text("\n".join(out) + "\n")
    print(f"{options.top}: chain lengths {' '.join(map(str, lengths))}, longest {max(lengths)}")


if __name__ == "__main__":
    main()
