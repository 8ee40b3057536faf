#!/usr/bin/env python3
# Splice ECO 2's new wiring into the patched DEF

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def read_nets(path):
    """Give the lines before NETS, each net's text by name in order, and the lines after END NETS."""
    head, nets, tail = [], {}, []
    order = []
    part = "head"
    current = None
    with open(path) as handle:
        for line in handle:
            if part == "head":
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    part = "nets"
            elif part == "nets":
                if line.startswith("END NETS"):
                    if current is not None:
                        sys.exit(f"splice: {path}: net {current} has no end")
                    part = "tail"
                    tail.append(line)
                    continue
                if current is None:
                    match = NET_START.match(line)
                    if not match:
                        sys.exit(f"splice: {path}: unparsed line in NETS: {line.strip()}")
                    current = match.group(1)
                    nets[current] = []
                    order.append(current)
                nets[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
            else:
                tail.append(line)
    if part != "tail":
        sys.exit(f"splice: {path}: no complete NETS section")
    return head, nets, order, tail


def split_routing(lines):
    """Split a net's text into its connections and its routing, both without the closing semicolon."""
    text = "".join(lines).rstrip()
    if not text.endswith(";"):
        sys.exit(f"splice: unterminated net: {text[:80]}")
    text = text[:-1].rstrip()
    position = text.find("+ ROUTED")
    if position < 0:
        return text, ""
    return text[:position].rstrip(), text[position:]


def pins(connections):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", connections))


def main():
    parser = argparse.ArgumentParser(description="Splice routed ECO nets into a patched DEF")
    parser.add_argument("--edit", required=True, help="patched DEF, with the wires of the rerouted nets removed")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--plan", required=True, help="routing plan of the edit")
    parser.add_argument("--branches", required=True, help="branch nets of the routing session and the nets they join")
    parser.add_argument("--drc", required=True, help="violations left by the routing session")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    route = []
    with open(arguments.plan) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "route" and len(words) == 2:
                route.append(words[1])
            elif words[0] != "branch" or len(words) != 6:
                sys.exit(f"splice: unparsed plan line: {line.strip()}")
    joins = {}
    with open(arguments.branches) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                sys.exit(f"splice: unparsed branch line: {line.strip()}")
            joins[words[0]] = words[1]
    if not route or not joins:
        sys.exit("splice: the plan names no net to route or no branch")

    # Accept only the violations between a branch and the net that it joins
    # The routing session holds each tapped net as special wiring with its via on the load's pin, while that pin
    # belongs to the branch, so the router sees a short and a small M1 shape there. Both go once the branch joins.
    pairs = {frozenset((branch, net)) for branch, net in joins.items()} | {frozenset((net,)) for net in joins.values()}
    violations = 0
    with open(arguments.drc) as handle:
        text = handle.read()
    for kind, sources in re.findall(r"violation type: (.+)\n\s*srcs: (.*)", text):
        nets = frozenset(re.findall(r"net:(\S+)", sources))
        violations += 1
        if kind.strip() not in ("Short", "Min Area") or nets not in pairs:
            sys.exit(f"splice: the routing left a violation of its own: {kind.strip()} on {sorted(nets)}")
    if text.count("violation type:") != violations:
        sys.exit("splice: unparsed violation in the routing report")
    print(f"splice: {violations} violations of the routing session, all between a branch and the net it joins")

    head, edit_nets, order, tail = read_nets(arguments.edit)
    routed_head, routed_nets, _, _ = read_nets(arguments.routed)

    # Check that the routing session made no via of its own
    def vias(lines):
        text = "".join(lines)
        match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
        return match.group(1) if match else ""
    if not vias(head) or vias(head) != vias(routed_head):
        sys.exit("splice: the routing session's DEF defines other vias than the patched DEF")

    # Give each rerouted net the new wiring
    spliced = dict(edit_nets)
    for name in route:
        if name not in edit_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from a DEF")
        connections, old_routing = split_routing(edit_nets[name])
        routed_connections, routing = split_routing(routed_nets[name])
        if old_routing:
            sys.exit(f"splice: {name} still has wires in the patched DEF")
        if pins(connections) != pins(routed_connections):
            sys.exit(f"splice: {name} has other pins in the routing session")
        if not routing:
            sys.exit(f"splice: {name} was not routed")
        spliced[name] = [f"{connections}\n      {routing} ;\n"]

    # Add each branch to the wires of the net that it joins
    for branch, name in joins.items():
        if branch not in routed_nets or name not in edit_nets:
            sys.exit(f"splice: branch {branch} or net {name} is missing")
        branch_connections, routing = split_routing(routed_nets[branch])
        connections, old_routing = split_routing(spliced[name])
        if not routing or not old_routing:
            sys.exit(f"splice: branch {branch} or net {name} has no wires")
        if not set(pins(branch_connections)) <= set(pins(connections)):
            sys.exit(f"splice: branch {branch} reaches a pin that {name} does not hold")
        routing = routing.replace("+ ROUTED", "NEW", 1)
        spliced[name] = [f"{connections}\n      {old_routing}\n      {routing} ;\n"]

    with open(arguments.output, "w") as output:
        output.writelines(head)
        for name in order:
            output.writelines(spliced[name])
        output.writelines(tail)
    print(f"splice: {len(route)} nets rerouted and {len(joins)} branches added, written to {arguments.output}")


if __name__ == "__main__":
    main()
