#!/usr/bin/env python3
"""Netlist and traced scan chains of a stitched fossano_onu database, for the shift simulation.

Run under openroad's Python: openroad -python -no_splash -exit tests/scan/write_netlist.py DB FOLDER
"""

import argparse
import json
import re
import sys

from openroad import Design, Tech

CHAINS = 16
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")


def fail(message):
    print(f"write_netlist: FAIL {message}")
    sys.exit(1)


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) > 1:
        fail(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0] if drivers else None


# Walk back from scan_out[chain] to a scan_in port, counting flops and inversions
def trace(block, chain):
    out = block.findBTerm(f"scan_out[{chain}]")
    if out is None or out.getNet() is None:
        fail(f"no net on scan_out[{chain}]")
    net = out.getNet()
    flops = []
    inversions = 0
    while True:
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            if inputs != [f"scan_in[{chain}]"]:
                fail(f"chain {chain} starts at {inputs}")
            break
        source = driver(net)
        if source is None:
            fail(f"chain {chain}: net {net.getName()} has no driver after {len(flops)} flops")
        inst = source.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and source.getMTerm().getName() == "QN":
            flops.append(inst.getName())
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif REPEATER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        else:
            fail(f"chain {chain}: {inst.getName()} ({master}) is in the scan path")
        if net is None:
            fail(f"chain {chain}: open scan input after {len(flops)} flops")
        if len(flops) > 100000:
            fail(f"chain {chain} loops")
    flops.reverse()
    return {"length": len(flops), "inversions": inversions, "first": flops[0] if flops else "",
            "last": flops[-1] if flops else ""}


# A net that carries a port's name but is not on that port is written as the port
# itself, which gives the port a second driver in the netlist.
def stale_port_nets(block):
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    return [net for net in block.getNets()
            if net.getName() in ports and ports[net.getName()].getNet() != net]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database")
    parser.add_argument("output", help="folder for netlist.v and chains.json")
    parser.add_argument("--rename-stale-nets", action="store_true",
                        help="diagnosis only: rename nets that carry a port's name, in memory")
    args = parser.parse_args()
    database, output = args.database, args.output
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        fail(f"{database} holds no design")

    stale = stale_port_nets(block)
    for net in stale:
        loads = len(net.getITerms())
        if not args.rename_stale_nets:
            fail(f"net {net.getName()} ({loads} pins) carries the name of a port it is not on, "
                 f"so the written netlist would drive that port twice")
        print(f"write_netlist: renamed stale net {net.getName()} ({loads} pins), diagnosis only")
        net.rename(f"stale_{net.getName().replace('[', '_').replace(']', '')}")

    chains = [trace(block, chain) for chain in range(CHAINS)]
    scan_flops = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    stitched = sum(chain["length"] for chain in chains)
    if stitched != scan_flops:
        fail(f"{stitched} flops on the chains against {scan_flops} scan flops in the design")
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = sorted(term.getName() for term in master.getMTerms()
                                               if term.getSigType() not in ("POWER", "GROUND"))

    with open(f"{output}/chains.json", "w") as handle:
        json.dump({"chains": chains, "masters": masters}, handle, indent=1)
    design.evalTclString(f"write_verilog {output}/netlist.v")
    for chain, entry in enumerate(chains):
        print(f"chain {chain:2d}: {entry['length']:5d} flops, {entry['inversions']} inversions")
    print(f"write_netlist: {stitched} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
