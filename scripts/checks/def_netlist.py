#!/usr/bin/env python3
import argparse

from checklib import run_checked
from netlist import netlist_from_def


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("netlist")
    parser.add_argument("--level", default="pdu_slice")
    options = parser.parse_args()
    target = netlist_from_def(options.def_path, options.level, options.netlist)
    report.item(f"netlist {target} written from {options.def_path}")


if __name__ == "__main__":
    run_checked(main, "netlist")
