#!/usr/bin/env python3
import argparse
import re
import subprocess
from pathlib import Path

from checklib import (ROOT, SCRATCH, CannotRun, design_files, drop_shadowed, kit_cell_models,
                      modules_in, need_file, read_file_list, run_checked, tool_command,
                      write_file_list)

HARNESS = Path(__file__).with_name("xprop_harness.sv")
CONTROLS = 35
TIMEOUT_S = 900


def strip_stub(netlist, names, target):
    """Copy a netlist without the empty module bodies that another netlist fills."""
    text = Path(netlist).read_text()
    for name in names:
        pattern = re.compile(r"^\s*module\s+" + re.escape(name) + r"\b.*?^\s*endmodule\b", re.M | re.S)
        match = pattern.search(text)
        if match and not re.search(r"^\s*\w+\s+\\?\S+\s*\(", match.group(0).split(";", 1)[1], re.M):
            text = text[:match.start()] + text[match.end():]
    Path(target).write_text(text)
    return Path(target)


def run_one(report, label, files, libraries, includes, gates):
    folder = SCRATCH / "xprop" / label
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    write_file_list(file_list, files + [HARNESS], libraries, includes)
    command = tool_command("SIM") + [str(file_list), "xprop_harness", "1"]
    if gates:
        command.append("--gates")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{label}: simulation passed its {TIMEOUT_S} s limit")
    (folder / "sim.log").write_text(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    controls = [line for line in lines if re.match(r"(FAIL )?control ", line)]
    done = [line for line in lines if line.startswith("harness done:")]
    for line in lines:
        if re.match(r"(FAIL )?(control|read) ", line):
            report.item(f"{label}: {line.removeprefix('FAIL ')}", ok=not line.startswith("FAIL"))
    if result.returncode != 0:
        report.item(f"{label}: simulator exited {result.returncode}, see {folder / 'sim.log'}", ok=False)
    if len(done) != 1 or len(controls) != CONTROLS:
        report.item(f"{label}: harness did not finish ({len(controls)} of {CONTROLS} controls reported)",
                    ok=False)
    else:
        report.item(f"{label}: {done[0].removeprefix('harness done: ')}")


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", choices=["rtl", "slice_gates", "gates"],
                        help="rtl, slice_gates (slice netlist in the top RTL) or gates (both netlists)")
    parser.add_argument("--files", help="file list to use in place of design.json")
    parser.add_argument("--slice-netlist", default=str(ROOT / "build/pdu_slice/synth/synth.v"))
    parser.add_argument("--top-netlist", default=str(ROOT / "build/pdu/synth/synth.v"))
    options = parser.parse_args()
    runs = options.run or ["rtl"]

    if options.files:
        rtl, includes = read_file_list(options.files), []
    else:
        rtl, includes = design_files()
        rtl += sorted((ROOT / "rtl/models").glob("*.sv"))
    report.item("scan_out is not sampled: in functional mode it carries data flops without reset")

    for label in runs:
        if label == "rtl":
            run_one(report, label, rtl, [], includes, gates=False)
            continue

        cells = kit_cell_models()
        slice_netlist = need_file(options.slice_netlist, "slice netlist")
        netlists = [slice_netlist]
        if label == "gates":
            top_netlist = need_file(options.top_netlist, "top netlist")
            stub = SCRATCH / "xprop" / "top_netlist.v"
            stub.parent.mkdir(parents=True, exist_ok=True)
            netlists.insert(0, strip_stub(top_netlist, modules_in(slice_netlist), stub))
        kept, dropped = drop_shadowed(rtl, netlists + cells)
        if label == "gates":
            # The top netlist replaces every RTL module but the SRAM models.
            kept = [path for path in kept if modules_in(path) & {"fakeram_256x128", "fakeram_256x64",
                                                                 "fakeram7_64x256", "fakeram7_2048x39"}]
        report.item(f"{label}: {', '.join(str(path) for path in netlists)} with the kit's cell models, "
                    f"{len(rtl) - len(kept)} RTL files replaced")
        run_one(report, label, kept + netlists, cells, includes, gates=True)


if __name__ == "__main__":
    run_checked(main, "xprop")
