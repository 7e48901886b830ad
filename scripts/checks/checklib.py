import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRATCH = ROOT / "build" / "checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.broken = False

    def item(self, text, ok=True):
        print(("" if ok else "FAIL ") + text, flush=True)
        if not ok:
            self.failures += 1

    def finish(self):
        if self.broken:
            print("FAIL", flush=True)
            sys.exit(2)
        print("PASS" if self.failures == 0 else "FAIL", flush=True)
        sys.exit(0 if self.failures == 0 else 1)

    def abort(self, text):
        print(f"FAIL {self.name} cannot run: {text}", flush=True)
        print("FAIL", flush=True)
        sys.exit(2)


def run_checked(main, name):
    """Run main(report); anything unexpected ends as FAIL, never as a pass."""
    report = Report(name)
    try:
        main(report)
    except CannotRun as error:
        report.abort(str(error))
    except Exception as error:
        report.abort(f"{type(error).__name__}: {error}")
    report.finish()


def tool_command(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        raise CannotRun(f"${variable} is not set (the make include of tools/ sets it)")
    words = shlex.split(value)
    if subprocess.run(["sh", "-c", f"command -v {shlex.quote(words[0])}"],
                      capture_output=True).returncode != 0:
        raise CannotRun(f"${variable} names {words[0]}, which is not on PATH")
    return words


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def design_files():
    """RTL files and include folders in the order that design.json gives."""
    design = ROOT / "design.json"
    need_file(design, "design description")
    data = json.loads(design.read_text())
    files = [ROOT / name for name in data.get("files") or []]
    if not files:
        raise CannotRun("design.json lists no RTL files")
    for path in files:
        need_file(path, "RTL file")
    includes = [ROOT / name for name in data.get("inc") or []]
    return files, includes


def read_file_list(path):
    path = need_file(path, "file list")
    files = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            entry = Path(line)
            files.append(entry if entry.is_absolute() else (path.parent / entry).resolve())
    for entry in files:
        need_file(entry, "listed file")
    return files


MODULE = re.compile(r"^\s*(?:module|macromodule|primitive)\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


def modules_in(path):
    return set(MODULE.findall(Path(path).read_text(errors="replace")))


def kit_cell_models():
    """The kit's RVT cell models, with run-time copies renamed for LVT and SLVT."""
    source = PLATFORM / "verilog" / "stdcell"
    originals = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    if not originals:
        raise CannotRun(f"no cell models under {source}")
    target = SCRATCH / "cells"
    target.mkdir(parents=True, exist_ok=True)
    models = list(originals)
    primitive = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.M | re.S)
    for flavor in ("L", "SL"):
        for path in originals:
            text = primitive.sub("", path.read_text(errors="replace"))
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            copy = target / (path.name.replace("_RVT_", f"_{flavor}VT_") if "_RVT_" in path.name
                             else f"{path.stem}_{flavor}VT.v")
            if not copy.exists() or copy.read_text() != text:
                copy.write_text(text)
            models.append(copy)
    return models


def drop_shadowed(files, replacements):
    """Leave out RTL files whose modules a netlist or the cell models define."""
    defined = set()
    for path in replacements:
        defined |= modules_in(path)
    kept, dropped = [], []
    for path in files:
        (dropped if modules_in(path) & defined else kept).append(path)
    return kept, dropped


def write_file_list(path, files, libraries=(), includes=()):
    lines = [f"+incdir+{folder}" for folder in includes]
    lines += [str(name) for name in files]
    lines += [f"-v {name}" for name in libraries]
    Path(path).write_text("\n".join(lines) + "\n")
