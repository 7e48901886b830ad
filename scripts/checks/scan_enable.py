#!/usr/bin/env python3
import argparse
import re

from checklib import CannotRun, need_file, run_checked
from netlist import read_netlists

# The shift constraints take the hold check off the D pins of these registers, which is sound only
# while scan_en itself selects their scan input. So the scan enable of each must come from the port
# through buffers alone (hold buffers are buffers too): an inverter pair or any gate in between is
# reported.
BUFFERS = ("BUF", "HB")
DEFAULT_REGISTERS = r"u_wptr_sync\.stage1\["
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pdu")
    parser.add_argument("--registers", default=DEFAULT_REGISTERS)
    parser.add_argument("--port", default="scan_en")
    options = parser.parse_args()

    path = need_file(options.netlist, "netlist")
    modules = read_netlists([path])
    if options.top not in modules:
        raise CannotRun(f"module {options.top} not in {path}")
    top = modules[options.top]

    drivers = {}
    for master, name, pins in top.instances:
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = (master, name, pins)
    aliases = {}
    for target, source in top.assigns:
        for target_bit, source_bit in zip(target, source):
            aliases[target_bit] = source_bit

    pattern = re.compile(options.registers)
    registers = [(master, name, pins) for master, name, pins in top.instances if pattern.search(name)]
    if not registers:
        raise CannotRun(f"no register of {path} matches {options.registers}")

    for master, name, pins in registers:
        if "SE" not in pins or len(pins["SE"]) != 1:
            report.item(f"{name} ({master}): no scan enable pin", ok=False)
            continue
        net = pins["SE"][0]
        path_cells = []
        while True:
            net = aliases.get(net, net)
            if net == options.port:
                break
            if net not in drivers:
                path_cells.append(f"undriven net {net}")
                break
            driver_master, driver_name, driver_pins = drivers[net]
            path_cells.append(driver_master)
            if not driver_master.startswith(BUFFERS) or "A" not in driver_pins:
                break
            net = driver_pins["A"][0]
        reaches = net == options.port and all(cell.startswith(BUFFERS) for cell in path_cells)
        detail = " > ".join(path_cells) if path_cells else "direct"
        report.item(f"{name}: SE from {options.port if reaches else net} ({detail})", ok=reaches)


if __name__ == "__main__":
    run_checked(main, "scan enable")
