import re
import subprocess
from pathlib import Path

from checklib import PLATFORM, ROOT, CannotRun, need_file, tool_command

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"unparsed netlist text near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        yield match.group(0)
    if position != len(text):
        raise CannotRun(f"unparsed netlist text near: {text[position:position + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # declaration order
        self.direction = {}        # port name -> input/output/inout
        self.ranges = {}           # vector name -> (msb, lsb)
        self.instances = []        # (master, name, {pin: [bits]})
        self.assigns = []          # (target bits, source bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        raise CannotRun(f"constant {text} is not binary, octal or hex")
    bits = ""
    for digit in digits:
        if digit in "xz?":
            bits += digit.replace("?", "z") * per_digit
        else:
            bits += format(int(digit, 16), f"0{per_digit}b")
    count = int(width) if width else len(bits)
    bits = bits.rjust(count, "0")[-count:]
    return [f"'{bit}" for bit in bits]


class Parser:
    def __init__(self, words):
        self.words = list(words)
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise CannotRun(f"netlist: expected {expected!r}, found {word!r}")
        self.index += 1
        return word

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if word[0].isdigit():
            return [f"'{bit}" for bit in format(int(word), "032b")]
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise CannotRun(f"netlist: expected module, found {word!r}")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    word = self.take()
                    if word != ",":
                        module.ports.append(word)
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = None
                if self.peek() == "[":
                    self.take("[")
                    span = (self.number(), None)
                    self.take(":")
                    span = (span[0], self.number())
                    self.take("]")
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if self.take() == ";":
                        break
                continue
            if word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
                continue
            master = word
            if self.peek() == "#":
                raise CannotRun(f"netlist: parameterized instance of {master} in {module.name}")
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        modules.update(Parser(tokens(text)).parse())
    return modules


def lef_directions(paths):
    """Pin directions of every LEF macro: {master: {pin base name: direction}}."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1].lower()
    return masters


def kit_lefs():
    folder = PLATFORM / "lef"
    files = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(folder.glob("fakeram*.lef"))
    if not files:
        raise CannotRun(f"no kit LEF under {folder}")
    return files


def pin_bits(pin, count, module=None):
    """Bit names of a pin connected by a list of count bits, most significant first."""
    if module is not None and pin in module.ranges:
        return module.bits(pin)
    if count == 1:
        return [pin]
    return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]


def netlist_from_def(def_path, level, target):
    """Write a Verilog netlist of a placed or routed DEF with the layout tool."""
    lefs = [need_file(PLATFORM / "lef/asap7_tech_1x_201209.lef", "technology LEF")] + kit_lefs()
    if level == "pdu":
        lefs.append(need_file(ROOT / "build/pdu_slice/views/pdu_slice.lef", "slice LEF"))
    target = Path(target).resolve()
    target.parent.mkdir(parents=True, exist_ok=True)
    script = target.with_suffix(".tcl")
    lines = [f"read_lef {path}" for path in lefs]
    lines += [f"read_def {Path(def_path).resolve()}", f"write_verilog {target}"]
    script.write_text("\n".join(lines) + "\n")
    if target.exists():
        target.unlink()
    try:
        result = subprocess.run(tool_command("PNR") + ["-exit", str(script)], capture_output=True, text=True,
                                timeout=600)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"writing the netlist of {def_path} passed 600 s")
    target.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        raise CannotRun(f"netlist not written from {def_path}, see {target.with_suffix('.log')}")
    return target
