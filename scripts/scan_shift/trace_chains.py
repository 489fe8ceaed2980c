#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign"}


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    cells = {}
    driver = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            assign = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if assign:
                driver[net_name(assign.group(1))] = ("assign", net_name(assign.group(2)))
            continue
        master, name, body = match.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if not net.startswith("{")}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return cells, driver


def trace_back(net, cells, driver):
    """Follow a net back through buffers and inverters to the pin or port that drives it."""
    inverted = False
    while True:
        source = driver.get(net)
        if source is None:
            return net, None, inverted
        name, pin = source
        if name == "assign":
            net = pin
            continue
        master = cells[name][0]
        if BUFFER.match(master):
            net = cells[name][1].get("A", "")
        elif INVERTER.match(master):
            net = cells[name][1].get("A", "")
            inverted = not inverted
        else:
            return net, name, inverted


def clock_of(flop, cells, driver):
    net = cells[flop][1].get("CLK", "")
    while True:
        net, name, _ = trace_back(net, cells, driver)
        if name is None:
            return net or "none"
        if not CLOCK_GATE.match(cells[name][0]):
            return f"logic at {name}"
        net = cells[name][1].get("CLK", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file of plusargs for the testbench")
    parser.add_argument("--chains", type=int, default=32)
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    problems = []
    on_chain = set()
    plusargs = []

    print(f"{'chain':>5} {'clock':<6} {'length':>6} inverted")
    for index in range(args.chains):
        port = f"scan_out[{index}]"

        # output gate
        net, gate, inverted = trace_back(port, cells, driver)
        chain_input = None
        if gate is not None and cells[gate][0].startswith("sg13g2_and2"):
            for pin, other in (("A", "B"), ("B", "A")):
                enable, source, _ = trace_back(cells[gate][1].get(other, ""), cells, driver)
                if source is None and enable == "scan_en":
                    chain_input = cells[gate][1].get(pin, "")
        if chain_input is None:
            problems.append(f"chain {index}: {port} is not scan_en AND a chain end")
            plusargs.append(f"+length{index}=-1")
            continue

        # flops, last to first
        order = []
        clocks = set()
        net, source, flipped = trace_back(chain_input, cells, driver)
        inverted ^= flipped
        while source is not None and SCAN_FLOP.match(cells[source][0]):
            if source in on_chain or source in order:
                problems.append(f"chain {index}: {source} is stitched twice")
                break
            order.append(source)
            clocks.add(clock_of(source, cells, driver))
            if cells[source][1].get("Q") != net:
                problems.append(f"chain {index}: {source} drives it from {driver[net][1]}")
            net, source, flipped = trace_back(cells[source][1].get("SCD", ""), cells, driver)
            inverted ^= flipped
        on_chain.update(order)

        if source is not None or net != f"scan_in[{index}]":
            where = f"{source} ({cells[source][0]})" if source else (net or "an open pin")
            problems.append(f"chain {index}: broken after {len(order)} flops, at {where}")
        if len(clocks) != 1:
            problems.append(f"chain {index}: clocks {sorted(clocks)}")
        clock = "/".join(sorted(clocks)) or "-"
        print(f"{index:>5} {clock:<6} {len(order):>6} {'yes' if inverted else 'no'}")
        plusargs.append(f"+length{index}={len(order)} +invert{index}={int(inverted)} +clock{index}={clock}")

    unstitched = len(flops - on_chain)
    print(f"{len(on_chain)} of {len(flops)} scan flops on the chains")
    if unstitched:
        problems.append(f"{unstitched} scan flops on no chain")

    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    for problem in problems:
        print(f"trace: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
