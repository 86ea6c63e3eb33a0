#!/usr/bin/env python3
# ============================================================================
# timed_netlist.py   Netlist queries behind the timed runs' exemptions
# ============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import PASS_CELLS, read_netlist  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("A_DOUT")


def read_graph(path):
    # Cells, the driving pin of each net and the input pins on it
    cells, pins_on = read_netlist(pathlib.Path(path))
    drivers = {}
    loads = {}
    for net, pins in pins_on.items():
        for name, pin in pins:
            if is_output(pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def source_of(net, cells, drivers):
    # Driver of a net behind buffers, inverters and delay cells
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = cells[name]
        if not PASS_CELLS.match(cell):
            return name, pin
        net = pins.get("A")
    return None, None
