#!/usr/bin/env python3
"""Chain lengths, simulation netlist and flop models for the scan shift run."""

import argparse
import os
import re
import sys

CHAINS = 16


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    lengths = []
    for chain in range(CHAINS):
        flops = sorted(chains.get(chain, []))
        if not flops:
            sys.exit(f"scan: chain {chain} is missing from {path}")
        if [position for position, _, _ in flops] != list(range(len(flops))):
            sys.exit(f"scan: chain {chain} has gaps or repeats in its positions")
        if len({clock for _, clock, _ in flops}) != 1:
            sys.exit(f"scan: chain {chain} mixes clocks")
        lengths.append(len(flops))
    return chains, lengths


def cut_chain(netlist, instance):
    """Reconnect the scan input of one flop to a constant."""
    name = re.escape(instance)
    block = re.compile(r"(^\s*SDF\w+\s+\\?" + name + r"\s*\((?:.|\n)*?\);)", re.M)
    match = block.search(netlist)
    if not match:
        sys.exit(f"scan: flop {instance} not found in the netlist")
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1))
    if count != 1:
        sys.exit(f"scan: flop {instance} has no SI connection")
    return netlist[:match.start()] + cut + netlist[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the platform's sequential cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, help="chain whose middle flop loses its scan input")
    args = parser.parse_args()

    chains, lengths = read_chains(args.chains)
    with open(os.path.join(args.out, "lengths.hex"), "w") as out:
        out.writelines(f"{length:x}\n" for length in lengths)

    # LVT and SLVT cells differ from RVT only in timing, so they take the RVT models.
    with open(args.netlist) as netlist_file:
        netlist = netlist_file.read()
    netlist = re.sub(r"\b(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", netlist)
    if args.cut is not None:
        _, _, instance = chains[args.cut][lengths[args.cut] // 2]
        netlist = cut_chain(netlist, instance)
        print(f"scan: chain {args.cut} cut at position {lengths[args.cut] // 2} ({instance})")
    with open(os.path.join(args.out, "netlist.v"), "w") as out:
        out.write(netlist)

    # Flops and latches get 10 ps from clock to output. The models have none, and in a zero-delay
    # run a flop behind a clock gate or clock buffer can see its driver's new value on the
    # same edge.
    with open(args.cells) as cells_file:
        cells = cells_file.read()
    cells, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", cells, flags=re.M)
    if count == 0:
        sys.exit(f"scan: no flop outputs found in {args.cells}")
    with open(os.path.join(args.out, "sequential_cells.v"), "w") as out:
        out.write(cells)

    print("scan: chain lengths " + " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
