#!/usr/bin/env python3
import argparse
import os
import subprocess
from pathlib import Path

from checklib import ROOT, SCRATCH, CannotRun, run_checked, tool_command


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("script", help="OpenROAD Tcl check under scripts/checks")
    parser.add_argument("--level", default="pdu_slice")
    parser.add_argument("--stage", default="3_cts", help="layout stage whose DEF is read")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--sdc", help="constraints (default constraints/LEVEL.MODE.sdc)")
    parser.add_argument("--modes", default="func", help="modes, each timed in a session of its own")
    parser.add_argument("--corners", default="slow", help="corners, each timed in a session of its own")
    parser.add_argument("--spef", default="", help="parasitics; placement estimates without one")
    parser.add_argument("--name", help="label of the scratch folder")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="more CHECK_ variables for the script")
    options = parser.parse_args()

    script = Path(__file__).with_name(options.script)
    if not script.is_file():
        raise CannotRun(f"no script {script}")
    name = options.name or f"{script.stem}/{options.level}"
    folder = SCRATCH / name
    for mode in options.modes.split():
        for corner in options.corners.split():
            label = "" if options.modes == "func" and options.corners == "slow" else f"{mode}/{corner}: "
            session(report, options, script, folder / mode / corner, mode, corner, label)


def session(report, options, script, folder, mode, corner, label):
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update(
        CHECK_LEVEL=options.level,
        CHECK_MODE=mode,
        CHECK_CORNER=corner,
        CHECK_DEF=str(Path(options.def_path or ROOT / f"build/{options.level}/{options.stage}.def").resolve()),
        CHECK_SDC=str(Path(options.sdc or ROOT / f"constraints/{options.level}.{mode}.sdc").resolve()),
        CHECK_SPEF=str(Path(options.spef.replace("CORNER", corner)).resolve()) if options.spef else "",
        CHECK_OUT=str(folder),
    )
    for setting in options.set:
        key, _, value = setting.partition("=")
        environment[f"CHECK_{key}"] = value.replace("CORNER", corner).replace("MODE", mode)

    command = tool_command("PNR") + ["-exit", str(script)]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{label}{script.name} passed its {options.timeout} s limit")
    log = folder / "tool.log"
    log.write_text(result.stdout + result.stderr)

    failures = report.failures
    lines = [line[6:] for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    verdict = lines.pop() if lines else ""
    for line in lines:
        report.item(label + line.removeprefix("FAIL "), ok=not line.startswith("FAIL "))
    if verdict not in ("PASS", "FAIL"):
        raise CannotRun(f"{label}{script.name} ended without a verdict (exit {result.returncode}), see {log}")
    if (verdict == "PASS") != (result.returncode == 0):
        raise CannotRun(f"{label}{script.name} gave {verdict} but exited {result.returncode}, see {log}")
    if verdict == "FAIL" and report.failures == failures:
        report.item(f"{label}{script.name} failed, see {log}", ok=False)
    if result.returncode == 2:
        report.broken = True

if __name__ == "__main__":
    run_checked(main, "tcl check")
