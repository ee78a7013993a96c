#!/usr/bin/env python3
# Scan chain tracer for the chip netlist

import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}


def fail(text):
    print(f"error: {text}")
    sys.exit(1)


# Give a net one spelling
# A bus bit is written "name [3]" whether or not the bus name is escaped,
# while an escaped scalar such as "\\a[3] " keeps its brackets in the name.
NET = r"(\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+)\s*(\[\d+\])?"


def clean(base, index=""):
    base = base[1:] if base.startswith("\\") else base
    return f"{base} {index}" if index else base


# Read instances and their pin connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+langresse\s*\(.*?^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} has no module langresse")
    instances = {}
    aliases = {}
    statement_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(?:" + NET + r")?\s*\)")
    assign_pattern = re.compile(r"assign\s+" + NET + r"\s*=\s*" + NET + r"\s*$")
    for statement in module.group(0).split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = assign_pattern.match(statement)
            if not match:
                fail(f"cannot read '{statement[:80]}'")
            aliases[clean(match.group(1), match.group(2))] = clean(match.group(3), match.group(4))
            continue
        if statement.startswith(("module", "input", "output", "wire", "inout", "endmodule")):
            continue
        match = statement_pattern.match(statement)
        if not match:
            if statement:
                fail(f"cannot read '{statement[:80]}'")
            continue
        cell, name, body = match.groups()
        pins = {pin: clean(base, index) for pin, base, index in pin_pattern.findall(body) if base}
        instances[clean(name)] = (cell, pins)
    return instances, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate\w+)_\d+$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def main():
    if len(sys.argv) != 2:
        fail("usage: trace_scan_chains.py NETLIST")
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

    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins or re.match(r"sg13g2_sdf", cell)}
    if not scan_flops:
        fail("no scan flops in the netlist")

    def pad_net(pad, pin):
        if pad not in instances or pin not in instances[pad][1]:
            fail(f"pad {pad} or its pin {pin} is missing")
        return instances[pad][1][pin]

    # Follow a net forward through buffers and inverters
    def scan_loads(net):
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inversions = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SCD":
                    found.append((name, inversions))
                elif pin == "A1" and re.search(r"u_test_control\.g_data\[\d+\]\.u_mux$", name):
                    found.append((name, inversions))
                elif pin == "A" and is_buffer(cell) and "X" in pins:
                    stack.append((pins["X"], inversions))
                elif pin == "A" and is_inverter(cell) and "Y" in pins:
                    stack.append((pins["Y"], inversions + 1))
        return found

    # Follow a net back through buffers and inverters
    def source(net):
        inversions = 0
        for _ in range(64):
            if net not in drivers:
                return None, inversions
            name, pin = drivers[net]
            cell, pins = instances[name]
            if is_buffer(cell):
                net = pins.get("A")
            elif is_inverter(cell):
                net = pins.get("A")
                inversions += 1
            else:
                return name, inversions
        return None, inversions

    scan_enable = pad_net("u_pad_scan_en", "p2c")
    on_chain = set()
    lengths = []
    errors = 0

    for chain in range(CHAINS):
        net = pad_net(f"u_pad_pix_in_data_{chain}", "p2c")
        order = []
        tail = None
        while tail is None:
            found = scan_loads(net)
            if len(found) != 1:
                fail(f"chain {chain} after {len(order)} flops: {len(found)} scan loads on net {net}")
            name, inversions = found[0]
            if inversions % 2:
                fail(f"chain {chain} inverts into {name}")
            if name in scan_flops:
                if name in on_chain:
                    fail(f"flop {name} is on more than one chain or in a loop")
                on_chain.add(name)
                order.append(name)
                pins = instances[name][1]
                enable_source, enable_inversions = source(pins.get("SCE", ""))
                if enable_source != "u_pad_scan_en" or enable_inversions % 2:
                    print(f"error: chain {chain} flop {name} takes SCE from {enable_source}, not scan_en")
                    errors += 1
                if "Q" not in pins:
                    fail(f"flop {name} has no Q net")
                net = pins["Q"]
            else:
                tail = name

        # Check the scan output mux and its pad
        expected_mux = f"u_core.u_test_control.g_data[{chain}].u_mux"
        if tail != expected_mux:
            fail(f"chain {chain} ends at {tail}, expected {expected_mux}")
        pad_name, inversions = source(pad_net(f"u_pad_pix_out_data_{chain}", "c2p"))
        if pad_name != expected_mux or inversions % 2:
            fail(f"pad pix_out_data[{chain}] is driven from {pad_name}, not the scan output mux")
        select, select_inversions = source(instances[tail][1].get("S", ""))
        if select != "u_pad_test_mode" or select_inversions % 2:
            fail(f"scan output mux of chain {chain} is selected by {select}, not test_mode")

        # Find the falling-edge flops by the clock inversion
        falling = []
        for position, name in enumerate(order):
            root, clock_inversions = source(instances[name][1].get("CLK", ""))
            if clock_inversions % 2:
                falling.append(position)
        leading = falling == list(range(len(falling)))
        print(f"chain {chain}: {len(order)} flops from pix_in_data[{chain}] to pix_out_data[{chain}], "
              f"{len(falling)} falling-edge flops{', all at the head' if leading else ' at positions ' + str(falling)}")
        lengths.append(len(order))

    # Check that every scan flop is on a chain
    missing = sorted(scan_flops - on_chain)
    if missing:
        print(f"error: {len(missing)} scan flops are on no chain, the first {missing[0]}")
        errors += 1
    if errors:
        fail(f"{errors} scan connection errors")
    print(f"scan flops {len(scan_flops)}, all on chains")
    print("lengths " + " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
