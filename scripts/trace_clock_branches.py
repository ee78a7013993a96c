#!/usr/bin/env python3
# Clock branch of every scan flop

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trace_scan_chains import CHAINS, OUTPUT_PINS, fail, read_netlist, resolve

BRANCHES = ["core", "pixel_in", "pixel_out", "spi"]
BRANCH_ROOTS = {
    "u_pad_clk": "core",
    "u_core.u_clock_reset.u_pix_in_mux.u_cell": "pixel_in",
    "u_core.u_clock_reset.u_pix_out_mux.u_cell": "pixel_out",
    "u_core.u_clock_reset.u_spi_mux.u_cell": "spi",
}


def main():
    if len(sys.argv) != 3:
        fail("usage: trace_clock_branches.py NETLIST BRANCH_FILE")
    instances, aliases = read_netlist(sys.argv[1])

    # Index drivers and loads
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = resolve(net, aliases)
            pins[pin] = net
            if pin in OUTPUT_PINS or pin.endswith("DOUT") or (cell.startswith("sg13g2_IOPadOut") and pin == "pad"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for root in BRANCH_ROOTS:
        if root not in instances:
            fail(f"clock root {root} is missing")

    # Walk a clock pin back to its branch root
    # Buffers, delay cells, inverters and clock gates pass the clock on. Any
    # other driver, or none, is an error, since its flops could not be pulsed
    # by one tester clock alone.
    def clock_branch(name):
        net = instances[name][1].get("CLK")
        inversions = 0
        for _ in range(64):
            if net not in drivers:
                return None, inversions, f"net {net} has no driver"
            source, _ = drivers[net]
            cell, pins = instances[source]
            if source in BRANCH_ROOTS:
                return BRANCH_ROOTS[source], inversions, ""
            if re.match(r"sg13g2_(buf|dlygate\w+)_\d+$", cell):
                net = pins.get("A")
            elif re.match(r"sg13g2_inv_\d+$", cell):
                net = pins.get("A")
                inversions += 1
            elif re.match(r"sg13g2_slgcp_\d+$", cell):
                net = pins.get("CLK")
            else:
                return None, inversions, f"clock driven by {source} ({cell})"
        return None, inversions, "clock path deeper than 64 cells"

    # Follow the chains from their scan inputs
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    lines = []
    errors = 0
    lengths = []
    for chain in range(CHAINS):
        net = instances[f"u_pad_pix_in_data_{chain}"][1]["p2c"]
        counts = {branch: 0 for branch in BRANCHES}
        falling = 0
        position = 0
        while True:
            found = []
            stack = [net]
            visited = set()
            while stack:
                current = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                for name, pin in loads.get(current, []):
                    cell, pins = instances[name]
                    if pin == "SCD" and name in scan_flops:
                        found.append(name)
                    elif pin == "A" and re.match(r"sg13g2_(buf|dlygate\w+|inv)_\d+$", cell):
                        stack.append(pins.get("X", pins.get("Y")))
            if not found:
                break
            if len(found) > 1:
                fail(f"chain {chain} position {position}: {len(found)} scan loads")
            name = found[0]
            branch, inversions, reason = clock_branch(name)
            if branch is None:
                print(f"error: chain {chain} position {position} flop {name}: {reason}")
                errors += 1
                branch = "core"
            counts[branch] += 1
            falling += inversions % 2
            lines.append(f"{chain} {position} {BRANCHES.index(branch)} {inversions % 2}")
            position += 1
            net = instances[name][1]["Q"]
        lengths.append(position)
        summary = ", ".join(f"{counts[branch]} {branch}" for branch in BRANCHES)
        print(f"chain {chain}: {position} flops, {summary}, {falling} on a falling edge")

    if errors:
        fail(f"{errors} flops on no known clock branch")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} flops to {sys.argv[2]}")
    print("lengths " + " ".join(str(length) for length in lengths))


main()
