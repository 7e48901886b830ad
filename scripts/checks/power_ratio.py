#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
from pathlib import Path
from types import SimpleNamespace

from checklib import (ROOT, SCRATCH, CannotRun, kit_cell_models, need_file, run_checked, tool_command,
                      write_file_list)
from netlist import netlist_from_def
from tcl_check import session

TIMEOUT_S = 1800
WINDOW_FIGURES = ("idle_start_ns", "idle_end_ns", "full_start_ns", "full_end_ns")
UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def write_harness(path, bench_top, dut):
    Path(path).write_text(f"""`timescale 1ns/1ps

module power_harness;

  {bench_top} bench ();

  string dump_file;
  real idle_from_ns;
  real idle_to_ns;
  real full_from_ns;
  real full_to_ns;

  // Only the two samples are dumped, because a whole window of the netlist would fill the disk.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("idle_from_ns=%f", idle_from_ns) || !$value$plusargs("idle_to_ns=%f", idle_to_ns) ||
          !$value$plusargs("full_from_ns=%f", full_from_ns) || !$value$plusargs("full_to_ns=%f", full_to_ns)) begin
        $display("HARNESS sample times missing");
        $finish;
      end
      #(idle_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, power_harness.bench.{dut});
      #(idle_to_ns - idle_from_ns);
      $dumpoff;
      #(full_from_ns - idle_to_ns);
      $dumpon;
      #(full_to_ns - full_from_ns);
      $dumpflush;
      $display("HARNESS dump done");
      $finish;
    end
  end

endmodule
""")


def sample(start, end, length):
    """A span of the given length a tenth of the way into a window, or the whole window if shorter."""
    begin = start + 0.1 * (end - start)
    return begin, min(end, begin + length)


def simulate(files_list, plusargs, log):
    command = tool_command("SIM") + [str(files_list), "power_harness", "1", "--gates"] + plusargs
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation passed its {TIMEOUT_S} s limit")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="5_final", help="layout stage of both levels")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef", help="default build/pdu/STAGE.spef")
    parser.add_argument("--slice-spef", help="default build/pdu_slice/STAGE.spef")
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/pdu.func.sdc"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--run", default="+test=workload", help="plusargs of the workload run")
    parser.add_argument("--top-module", default=None)
    parser.add_argument("--slice-module", default="pdu_slice")
    parser.add_argument("--sample-ns", type=float, default=200.0, help="length of each dumped sample")
    parser.add_argument("--rtl-models", default=str(ROOT / "rtl/models"),
                        help="simulation models for the RTL run ('' for none)")
    options = parser.parse_args()

    # DESIGN AND BENCH
    design = json.loads(need_file(options.design, "design description").read_text())
    folder = SCRATCH / "power" / design.get("top", "design")
    folder.mkdir(parents=True, exist_ok=True)
    base = Path(options.design).resolve().parent
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise CannotRun(f"{options.design} names no bench")
    bench_files = [need_file(base / name, "bench file").resolve() for name in bench["files"]]
    packages = [(base / name).resolve() for name in design.get("files") or []
                if re.search(r"^\s*package\b", need_file(base / name, "RTL file").read_text(), re.M)]
    period = design["clocks"][0]["period_ns"]
    top_module = options.top_module or design["top"]

    if options.top_netlist and options.slice_netlist:
        top_netlist = need_file(options.top_netlist, "top netlist").resolve()
        slice_netlist = need_file(options.slice_netlist, "slice netlist").resolve()
    else:
        top_netlist = netlist_from_def(need_file(ROOT / f"build/pdu/{options.stage}.def", "top DEF"), "pdu",
                                       folder / "pdu.v")
        slice_netlist = netlist_from_def(need_file(ROOT / f"build/pdu_slice/{options.stage}.def", "slice DEF"),
                                         "pdu_slice", folder / "pdu_slice.v")
    top_spef = need_file(options.top_spef or ROOT / f"build/pdu/{options.stage}.spef", "top SPEF").resolve()
    slice_spef = need_file(options.slice_spef or ROOT / f"build/pdu_slice/{options.stage}.spef",
                           "slice SPEF").resolve()
    report.item(f"final netlists {top_netlist} and {slice_netlist}")

    harness = folder / "power_harness.sv"
    write_harness(harness, bench["top"], "dut")
    srams = sorted((ROOT / "rtl/models").glob("fakeram*.sv"))
    includes = [(base / name).resolve() for name in (bench.get("inc") or []) + (design.get("inc") or [])]
    plusargs = options.run.split() + [f"+period_ns={period}"]

    # WINDOWS FROM THE RTL
    # The testbench prints its windows late in the run, which takes seconds in RTL and far longer on the
    # netlist. Its schedule follows its own clocks, so the netlist run is cut at the end of its last sample.
    rtl_list = folder / "rtl.f"
    rtl_files = [(base / name).resolve() for name in design.get("files") or []]
    if options.rtl_models:
        rtl_files += sorted(Path(options.rtl_models).glob("*.sv"))
    write_file_list(rtl_list, rtl_files + bench_files + [harness], kit_cell_models(), includes)
    result = simulate(rtl_list, plusargs, folder / "windows.log")
    figures = dict(re.findall(r"^FIGURE\s+(\w+)\s+(-?[\d.]+)\s*$", result.stdout, re.M))
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        raise CannotRun(f"the RTL run printed no FIGURE {', '.join(missing)} (exit {result.returncode}), "
                        f"see {folder / 'windows.log'}")
    lines = result.stdout.strip().splitlines()
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    report.item(f"windows from the RTL run ({'BENCH PASS' if passed else 'the run did not pass'}, "
                f"see {folder / 'windows.log'})", ok=passed)
    window = {name: float(figures[name]) for name in WINDOW_FIGURES}
    if not (window["idle_start_ns"] < window["idle_end_ns"] and window["full_start_ns"] < window["full_end_ns"]):
        raise CannotRun("a window ends before it starts")
    idle = sample(window["idle_start_ns"], window["idle_end_ns"], options.sample_ns)
    full = sample(window["full_start_ns"], window["full_end_ns"], options.sample_ns)
    if idle[1] > full[0]:
        raise CannotRun("the idle window does not come before the full-load window")
    report.item(f"idle window {window['idle_start_ns']:.0f} to {window['idle_end_ns']:.0f} ns, sampled "
                f"{idle[0]:.0f} to {idle[1]:.0f} ns; full-load window {window['full_start_ns']:.0f} to "
                f"{window['full_end_ns']:.0f} ns, sampled {full[0]:.0f} to {full[1]:.0f} ns")

    # DUMP OF BOTH SAMPLES
    files_list = folder / "files.f"
    write_file_list(files_list, packages + [top_netlist, slice_netlist] + bench_files + [harness],
                    kit_cell_models() + srams, includes)
    dump = folder / "activity.vcd"
    result = simulate(files_list, plusargs + [f"+dump_file={dump}", f"+idle_from_ns={idle[0]}",
                                              f"+idle_to_ns={idle[1]}", f"+full_from_ns={full[0]}",
                                              f"+full_to_ns={full[1]}"], folder / "dump.log")
    if "HARNESS dump done" not in result.stdout or not dump.is_file():
        raise CannotRun(f"no activity dump written, see {folder / 'dump.log'}")
    with dump.open() as handle:
        header = handle.read(4096)
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not match:
        raise CannotRun(f"{dump} has no timescale")
    step_ps = int(match.group(1)) * UNITS_PS[match.group(2)]

    def steps(time_ns):
        return str(round(time_ns * 1000 / step_ps))

    settings = SimpleNamespace(
        level="pdu", def_path=str(top_netlist), stage="", sdc=options.sdc, spef="", timeout=900,
        set=[f"TOP_MODULE={top_module}", f"SLICE_MODULE={options.slice_module}",
             f"TOP_NETLIST={top_netlist}", f"SLICE_NETLIST={slice_netlist}",
             f"TOP_SPEF={top_spef}", f"SLICE_SPEF={slice_spef}", f"VCD={dump}",
             "VCD_SCOPE=power_harness/bench/dut",
             f"IDLE_WINDOW={steps(idle[0])} {steps(idle[1])}",
             f"FULL_WINDOW={steps(full[0])} {steps(full[1])}"])
    session(report, settings, Path(__file__).with_name("power_ratio.tcl"), folder / options.corner, "func",
            options.corner, "")


if __name__ == "__main__":
    run_checked(main, "power ratio")
