#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

from checklib import CannotRun, need_file, run_checked
from netlist import read_netlists

LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def def_masters(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: unparsed component statement {statement.strip()[:60]!r}")
        masters.append(words[2])
    if len(masters) != declared:
        raise CannotRun(f"{path}: {declared} components declared, {len(masters)} read")
    return masters


def netlist_masters(path, top):
    modules = read_netlists([path])
    if top not in modules:
        raise CannotRun(f"module {top} not in {path}")
    return [master for master, _, _ in modules[top].instances]


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF files, or Verilog netlists with --top")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    options = parser.parse_args()

    for layout in options.layouts:
        path = need_file(layout, "layout")
        if path.suffix == ".def":
            masters = def_masters(path)
        elif options.top:
            masters = netlist_masters(path, options.top)
        else:
            raise CannotRun(f"{path}: a netlist needs --top")

        flavors, macros, physical = Counter(), Counter(), 0
        for master in masters:
            match = KIT_CELL.search(master)
            if not match:
                macros[master] += 1
            elif PHYSICAL.match(master):
                physical += 1
            else:
                flavors[FLAVOR[match.group(1)]] += 1
        cells = sum(flavors.values())
        if cells == 0:
            report.item(f"{path}: no standard cells found", ok=False)
            continue
        share = 100.0 * flavors["SLVT"] / cells
        counts = ", ".join(f"{name} {flavors[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM"))
        report.item(f"{path}: {cells} cells ({counts}), {physical} tap, fill and decap cells and "
                    f"{sum(macros.values())} macros left out")
        report.item(f"{path}: SLVT {share:.1f}% of cells, limit {LIMIT_PCT:.0f}%", ok=share <= LIMIT_PCT)


if __name__ == "__main__":
    run_checked(main, "slvt")
