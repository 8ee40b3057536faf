#!/usr/bin/env python3
# Scan shift harness writer

import argparse
import re
import sys

CLOCK_PORTS = {"clk", "clk_cfg"}
RESET_PORTS = {"rst_n", "rst_cfg_n"}
PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")


def fail(text):
    print(f"scan_harness: {text}", file=sys.stderr)
    sys.exit(1)


def read_ports(path, top):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            found = PORT_PATTERN.match(line)
            if found:
                direction, high, low, name = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
    if not inside:
        fail(f"{path} has no module {top}")
    return ports


# Read one chain record into {chain: length}, with the chains moved by an offset
def read_chains(path, offset, chains):
    positions = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line: {text}")
            chain = int(fields[0]) + offset
            positions.setdefault(chain, set()).add(int(fields[1]))
    for chain, seen in positions.items():
        if chain in chains:
            fail(f"chain {chain} is recorded twice")
        if seen != set(range(len(seen))):
            fail(f"{path}: chain {chain - offset} has gaps in its positions")
        chains[chain] = len(seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, metavar="RECORD@OFFSET[,OFFSET...]")
    parser.add_argument("--harness", required=True)
    args = parser.parse_args()

    chains = {}
    for entry in args.chains:
        path, _, offsets = entry.partition("@")
        for offset in (offsets or "0").split(","):
            read_chains(path, int(offset), chains)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        fail(f"chains {sorted(set(range(max(chains) + 1)) - set(chains))} are missing from the records")

    ports = read_ports(args.netlist, args.top)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    if ports["scan_in"][1] != count or ports["scan_out"][1] != count:
        fail(f"{args.top} has {ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} scan outputs for {count} recorded chains")
    if not CLOCK_PORTS & set(ports):
        fail(f"{args.top} has no clock port")

    # Tie the functional inputs off and hold the resets released
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("scan_in", "scan_out", "scan_en"):
            connections.append(f".{name}({name})")
        elif name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif direction == "input" and name in RESET_PORTS:
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
        else:
            connections.append(f".{name}()")

    lengths = ", ".join(str(chains[chain]) for chain in range(count))
    instance_ports = ",\n    ".join(connections)
    with open(args.harness, "w") as harness:
        harness.write(f"""// Scan shift harness

package scan_shift_chains;
  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
endpackage

module scan_shift_dut (
  input  logic clock,
  input  logic scan_en,
  input  logic [{count - 1}:0] scan_in,
  output logic [{count - 1}:0] scan_out
);

  {args.top} u_dut (
    {instance_ports}
  );

endmodule
""")
    print(f"scan_harness: {args.top} has {count} chains of {min(chains.values())} to {max(chains.values())} flops")


if __name__ == "__main__":
    main()
