#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_on_test_mode.py: pulse gates' test enable on the raw test_mode
# ----------------------------------------------------------------------
"""Write a copy of a netlist whose pulse gates take the raw test_mode.

The QN output of each controller's second synchronizer stage carries
test_mode_synced. Timing repair may copy it through buffers and pairs of
inverters, and the scan path (a flop's SI, a lockup latch's D) may read
such a copy. Every logic input that reads a copy of the same polarity is
moved onto test_mode. A logic input that reads an inverted copy moves the
input of the inverter that drives it instead, if nothing on the scan path
reads that inverter's output or a copy of it. This gives the gate of
release 1.1, gate_open = !test_mode || scan_selected, and keeps the scan
path's nets.

Exits 1 unless each of the two controllers had at least one input moved,
so that a layout whose structure this does not understand stops the bad
case instead of passing an unchanged netlist.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
STAGE2 = re.compile(r"u_clock_controller_(dfi|noc)\.u_test_mode_sync\.sync_stage2\$")
SCAN_PINS = {("SDFH", "SI"), ("DLL", "D")}


def statements(lines):
    """Yield (first line index, last line index) of each instance."""
    start = None
    for index, line in enumerate(lines):
        if start is None and INSTANCE.match(line):
            start = index
        if start is not None and ";" in line:
            yield start, index
            start = None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_on_test_mode.py NETLIST OUTPUT")
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")

    cells = []
    for first, last in statements(lines):
        text = " ".join(lines[first:last + 1])
        cell, name = INSTANCE.match(lines[first]).group(1, 2)
        pins = {pin: net.strip() for pin, net in PIN.findall(text)}
        cells.append((first, last, cell, name, pins))

    # Each controller's QN net, then the nets that buffers copy it onto
    nets = {}
    for _, _, cell, name, pins in cells:
        match = STAGE2.search(name)
        if match and "QN" in pins:
            nets[pins["QN"]] = match.group(1)
    if sorted(nets.values()) != ["dfi", "noc"]:
        sys.exit("gate_on_test_mode: found the second stage of %s, not of both controllers"
                 % (sorted(nets.values()) or "neither"))
    # Copies of each QN net through buffers and inverters, with their
    # polarity (True for the same value as QN) and the inverter that drives
    # an inverted one
    polarity = {net: True for net in nets}
    driver = {}
    grown = True
    while grown:
        grown = False
        for _, _, cell, name, pins in cells:
            source, target = pins.get("A"), pins.get("Y")
            if source not in polarity or target is None or target in polarity:
                continue
            if cell.startswith("BUF"):
                polarity[target] = polarity[source]
            elif cell.startswith("INV"):
                polarity[target] = not polarity[source]
                driver[target] = name
            else:
                continue
            nets[target] = nets[source]
            grown = True

    def is_copy(cell):
        return cell.startswith("BUF") or cell.startswith("INV")

    def is_scan(cell, pin):
        return any(cell.startswith(prefix) and pin == scan_pin for prefix, scan_pin in SCAN_PINS)

    def copies_of(net):
        """The net and every copy that buffers and inverters make of it."""
        found, grown = {net}, True
        while grown:
            grown = False
            for _, _, cell, _, pins in cells:
                if is_copy(cell) and pins.get("A") in found and pins.get("Y") not in found:
                    found.add(pins["Y"])
                    grown = True
        return found

    # The edits: (instance name, pin, net)
    edits = []
    for _, _, cell, name, pins in cells:
        if is_copy(cell):
            continue
        for pin, net in pins.items():
            if net not in polarity or pin in ("Q", "QN", "Y") or is_scan(cell, pin):
                continue
            if polarity[net]:
                edits.append((name, pin, net))
                continue
            inverter = driver[net]
            inverter_pins = next(p for _, _, _, n, p in cells if n == inverter)
            cone = copies_of(net)
            scan_readers = [n for _, _, c, n, p in cells
                            for q, m in p.items() if m in cone and is_scan(c, q)]
            if scan_readers or not polarity.get(inverter_pins["A"], False):
                sys.exit("gate_on_test_mode: %s.%s reads an inverted copy of test_mode_synced "
                         "that the scan path also reads (%s)" % (name, pin, ", ".join(scan_readers)))
            edits.append((inverter, "A", inverter_pins["A"]))

    moved = {"dfi": 0, "noc": 0}
    by_name = {name: (first, last, cell) for first, last, cell, name, _ in cells}
    for name, pin, net in sorted(set(edits)):
        first, last, cell = by_name[name]
        pattern = re.compile(r"\.%s\(\s*%s\s*\)" % (re.escape(pin), re.escape(net)))
        for index in range(first, last + 1):
            lines[index], count = pattern.subn(".%s(test_mode)" % pin, lines[index])
            if count:
                moved[nets[net]] += 1
                print("gate_on_test_mode: %s %s.%s moved from %s (%s controller)"
                      % (cell, name, pin, net, nets[net]), file=sys.stderr)
                break
        else:
            sys.exit("gate_on_test_mode: %s.%s on %s not found" % (name, pin, net))

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    if not all(moved.values()):
        sys.exit("gate_on_test_mode: inputs moved per controller %s, at least one each expected"
                 % moved)


if __name__ == "__main__":
    main()
