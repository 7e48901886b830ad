#!/usr/bin/env python3
import argparse
import re
import subprocess
from pathlib import Path

from checklib import (ROOT, SCRATCH, CannotRun, kit_cell_models, need_file, run_checked,
                      tool_command, write_file_list)
from netlist import kit_lefs, lef_directions, netlist_from_def, pin_bits, read_netlists

MAX_CHAIN = 1500
EXTRA_SHIFTS = 64
TIMEOUT_S = 1200
CLOCK_PORT = re.compile(r"^(core_clk|rx_clk\d*|cfg_clk|scan_clk)$")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC)")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def expected_domain(top, index, width):
    """Chain order of the design: two rx chains first in each slice, then core_clk; the top's own six
    chains follow the slices', with cfg_clk fifth."""
    if top == "pdu_slice":
        return "rx_clk" if index < 2 else "core_clk"
    if top == "pdu":
        per_slice = (width - 6) // 8
        if index < 8 * per_slice:
            return f"rx_clk{index // per_slice}" if index % per_slice < 2 else "core_clk"
        return "cfg_clk" if index == 8 * per_slice + 4 else "core_clk"
    return None


class Design:
    def __init__(self, modules, lef):
        self.modules = modules
        self.lef = lef
        self.drivers = {}
        self.chain_cache = {}
        self.root_cache = {}
        self.pins = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        return self.lef.get(master, {}).get(pin)

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers, aliases, users = {}, {}, {}
        for master, name, pins in module.instances:
            self.pins[(module_name, name)] = pins
            if master not in self.modules and master not in self.lef:
                raise CannotRun(f"{module_name}: no LEF or module for master {master} of {name}")
            for pin, bits in pins.items():
                sub = self.modules.get(master)
                names = pin_bits(pin, len(bits), sub)
                if len(names) != len(bits):
                    raise CannotRun(f"{module_name}/{name}: pin {pin} has {len(bits)} bits, "
                                    f"{len(names)} expected")
                direction = self.direction(master, pin)
                if direction is None:
                    raise CannotRun(f"{module_name}/{name}: master {master} has no pin {pin}")
                for pin_bit, net in zip(names, bits):
                    if direction == "output":
                        if net in drivers:
                            raise CannotRun(f"{module_name}: net {net} has two drivers")
                        drivers[net] = (master, name, pin_bit, pins)
                    else:
                        users.setdefault(net, []).append((master, name, pin_bit))
        for target, source in module.assigns:
            if len(target) != len(source):
                source = source[-len(target):] if len(source) > len(target) else \
                    ["'0"] * (len(target) - len(source)) + source
            for left, right in zip(target, source):
                aliases[left] = right
        self.drivers[module_name] = (drivers, aliases, users)
        return self.drivers[module_name]

    def resolve(self, module_name, net):
        _, aliases, _ = self.driver_map(module_name)
        seen = set()
        while net in aliases:
            if net in seen:
                raise CannotRun(f"{module_name}: assign loop at {net}")
            seen.add(net)
            net = aliases[net]
        return net

    def input_port_bit(self, module_name, net):
        module = self.modules[module_name]
        base = net.split("[")[0]
        return module.direction.get(base) == "input"

    def trace_chain(self, module_name, net):
        """Follow a scan path back from net to an input port bit of module_name."""
        key = (module_name, net)
        if key in self.chain_cache:
            return self.chain_cache[key]
        drivers, _, _ = self.driver_map(module_name)
        flops, inversions, latches = [], 0, 0
        for _ in range(200000):
            net = self.resolve(module_name, net)
            if net.startswith("'"):
                raise CannotRun(f"path ends on constant {net[1:]} in {module_name}")
            if self.input_port_bit(module_name, net):
                result = (net, flops, inversions, latches)
                self.chain_cache[key] = result
                return result
            if net not in drivers:
                raise CannotRun(f"net {net} in {module_name} has no driver")
            master, name, pin, pins = drivers[net]
            if master in self.modules:
                port, inner, inner_inversions, inner_latches = self.trace_chain(master, pin)
                step = (module_name, master, name, pins)
                flops += [((step,) + path, clock) for path, clock in inner]
                inversions += inner_inversions
                latches += inner_latches
                net = self.connection(master, pins, port)
            elif SCAN_FLOP.match(master):
                flops.append(((), (module_name, pins["CLK"][0])))
                inversions += pin == "QN"
                net = pins["SI"][0]
            elif BUFFER.match(master):
                net = pins["A"][0]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"][0]
            elif LATCH.match(master):
                latches += 1
                net = pins["D"][0]
            else:
                raise CannotRun(f"scan path meets {master} {name} pin {pin} in {module_name}, which is not "
                                f"a scan flop, buffer, inverter or lockup latch")
        raise CannotRun(f"scan path from {net} in {module_name} does not end")

    def connection(self, master, pins, port_bit):
        """The parent net on an instance's port bit."""
        sub = self.modules[master]
        for pin, bits in pins.items():
            names = pin_bits(pin, len(bits), sub)
            if port_bit in names:
                return bits[names.index(port_bit)]
        raise CannotRun(f"port {port_bit} of {master} is not connected")

    def clock_roots(self, path, clock):
        """Clock sources behind a flop's clock pin: ports named like clocks, a divider's output as cfg_clk."""
        module_name, net = clock
        context = tuple((parent, master, name) for parent, master, name, _ in path)
        key = (module_name, net, context)
        if key in self.root_cache:
            return self.root_cache[key]
        roots, stack, seen = set(), [(module_name, net, context, False)], set()
        while stack:
            module_name, net, context, divided = stack.pop()
            net = self.resolve(module_name, net)
            if (module_name, net, context, divided) in seen or net.startswith("'"):
                continue
            seen.add((module_name, net, context, divided))
            if self.input_port_bit(module_name, net):
                if context:
                    parent, master, name = context[-1]
                    self.driver_map(parent)
                    net = self.connection(master, self.pins[(parent, name)], net)
                    stack.append((parent, net, context[:-1], divided))
                elif CLOCK_PORT.match(net.split("[")[0]):
                    root = net.split("[")[0]
                    if root != "scan_clk":
                        roots.add("cfg_clk" if divided and root == "core_clk" else root)
                continue
            drivers, _, _ = self.driver_map(module_name)
            if net not in drivers:
                roots.add(f"undriven {net}")
                continue
            master, name, pin, pins = drivers[net]
            # Only the divider's module or its clock gate divides: the trunk's buffer that taps
            # the root for the divider carries core_clk to the divider's own register.
            if master in self.modules or CLOCK_GATE.match(master):
                divided = divided or "divider" in name
            if master in self.modules:
                stack.append((master, pin, context + ((module_name, master, name),), divided))
            elif CLOCK_GATE.match(master):
                stack.append((module_name, pins["CLK"][0], context, divided))
            elif SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                roots.add(f"register {name}")
            else:
                for input_pin, bits in pins.items():
                    if self.direction(master, input_pin) == "input":
                        for bit in bits:
                            stack.append((module_name, bit, context, divided))
        self.root_cache[key] = roots
        return roots


def harness(top, module, chains, path):
    inputs = [port for port in module.ports if module.direction[port] == "input"]
    outputs = [port for port in module.ports if module.direction[port] == "output"]
    has_scan_clock = "scan_clk" in inputs
    lines = ["`timescale 1ns/1ps", "", "module scan_harness;", ""]
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  logic {width}{port};")
    lines += ["", "  logic shift_clock = 1'b0;", ""]
    for port in inputs:
        if port == "scan_in":
            continue
        if port == "scan_clk" or (not has_scan_clock and CLOCK_PORT.match(port)):
            lines.append(f"  assign {port} = shift_clock;")
        elif port in ("test_mode", "scan_en"):
            lines.append(f"  assign {port} = 1'b1;")
        elif re.search(r"rst_n", port):
            lines.append(f"  assign {port} = '1;")
        else:
            lines.append(f"  assign {port} = '0;")
    lines += ["", f"  {top} dut (.*);", ""]

    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    indexes = ", ".join(str(chain["index"]) for chain in chains)
    total = max([chain["length"] for chain in chains] + [0]) + EXTRA_SHIFTS
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int SHIFTS = {total};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit PARITY [CHAINS] = '{{{parities}}};",
        f"  localparam int INDEX [CHAINS] = '{{{indexes}}};",
        "",
        "  bit history [CHAINS][SHIFTS];",
        "  int mismatches [CHAINS];",
        "  int first_bad [CHAINS];",
        "  logic [31:0] state [CHAINS];",
        "",
        "  initial begin",
        "    scan_in = '0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state[c] = 32'h1234_5677 + 32'h9e37_79b9 * c;",
        "      first_bad[c] = -1;",
        "    end",
        "    #5;",
        "    for (int shift = 0; shift <= SHIFTS; shift++) begin",
        "      if (shift > 0) begin",
        "        for (int c = 0; c < CHAINS; c++) begin",
        "          logic observed;",
        "          observed = scan_out[INDEX[c]];",
        "          if (shift < LENGTH[c] ? observed !== 1'bx : observed !== (history[c][shift - LENGTH[c]] ^ PARITY[c])) begin",
        "            mismatches[c]++;",
        "            if (first_bad[c] < 0) first_bad[c] = shift;",
        "          end",
        "        end",
        "      end",
        "      if (shift == SHIFTS) break;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        state[c] = {state[c][30:0], state[c][31] ^ state[c][21] ^ state[c][1] ^ state[c][0]};",
        "        history[c][shift] = state[c][0];",
        "        scan_in[INDEX[c]] = state[c][0];",
        "      end",
        "      #2.5 shift_clock = 1'b1;",
        "      #2.5 shift_clock = 1'b0;",
        "    end",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (mismatches[c] == 0)",
        "        $display(\"chain %0d shifted: %0d checks\", INDEX[c], SHIFTS);",
        "      else",
        "        $display(\"chain %0d mismatched: %0d of %0d checks, first after %0d shifts\",",
        "                 INDEX[c], mismatches[c], SHIFTS, first_bad[c]);",
        "    end",
        "    $display(\"harness done: %0d chains, %0d shifts\", CHAINS, SHIFTS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="pdu_slice")
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/2_place.def)")
    parser.add_argument("--netlist", action="append", help="Verilog netlist(s) in place of the DEF")
    parser.add_argument("--top", help="module under test (default: the level)")
    parser.add_argument("--slice-def", help="slice DEF for a top run (default build/pdu_slice/2_place.def)")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, do not simulate")
    options = parser.parse_args()
    top = options.top or options.level
    folder = SCRATCH / "scan" / (Path(options.netlist[0]).parent.name if options.netlist else options.level)
    folder.mkdir(parents=True, exist_ok=True)

    lefs = kit_lefs()
    if options.netlist:
        netlists = [need_file(path, "netlist").resolve() for path in options.netlist]
    else:
        def_path = need_file(options.def_path or ROOT / f"build/{options.level}/2_place.def", "placed DEF")
        netlists = [netlist_from_def(def_path, options.level, folder / f"{options.level}.v")]
        if options.level == "pdu":
            slice_def = need_file(options.slice_def or ROOT / "build/pdu_slice/2_place.def", "slice DEF")
            netlists.append(netlist_from_def(slice_def, "pdu_slice", folder / "pdu_slice.v"))
        report.item(f"netlist written from {def_path}")

    modules = read_netlists(netlists)
    if top not in modules:
        raise CannotRun(f"module {top} not in {', '.join(map(str, netlists))}")
    design = Design(modules, lef_directions(lefs))
    module = modules[top]
    if "scan_out" not in module.direction or "scan_in" not in module.direction:
        raise CannotRun(f"{top} has no scan_in or scan_out port")

    chains = []
    width = len(module.bits("scan_out"))
    for net in module.bits("scan_out"):
        index = int(net.split("[")[1].rstrip("]")) if "[" in net else 0
        chain = {"index": index, "length": 0, "inversions": 0, "problems": []}
        try:
            start, flops, inversions, latches = design.trace_chain(top, net)
        except CannotRun as error:
            chain["problems"].append(f"trace: {error}")
            chains.append(chain)
            continue
        domains = set()
        for path, clock in flops:
            domains |= design.clock_roots(path, clock) or {"no clock root"}
        chain.update(length=len(flops), inversions=inversions, domains=sorted(domains), latches=latches)
        if start != f"scan_in[{index}]" and start != "scan_in":
            chain["problems"].append(f"starts at {start}, not scan_in[{index}]")
        if len(flops) == 0:
            chain["problems"].append("no flop")
        if len(flops) > MAX_CHAIN:
            chain["problems"].append(f"over {MAX_CHAIN} flops")
        if len(domains) != 1 or any(" " in domain for domain in domains):
            chain["problems"].append("clock domains " + ", ".join(sorted(domains)))
        elif expected_domain(top, index, width) not in (None, *domains):
            chain["problems"].append(f"{expected_domain(top, index, width)} expected")
        chains.append(chain)

    simulated = {}
    traced = [chain for chain in chains if not any(p.startswith("trace") for p in chain["problems"])]
    if not options.trace_only and traced:
        path = folder / "scan_harness.sv"
        harness(top, module, traced, path)
        models = kit_cell_models()
        srams = sorted((ROOT / "rtl/models").glob("fakeram*.sv"))
        file_list = folder / "files.f"
        write_file_list(file_list, netlists + [path], models + srams)
        command = tool_command("SIM") + [str(file_list), "scan_harness", "1", "--gates"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation passed its {TIMEOUT_S} s limit")
        (folder / "sim.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "harness done:" not in result.stdout:
            raise CannotRun(f"simulation failed (exit {result.returncode}), see {folder / 'sim.log'}")
        for line in result.stdout.splitlines():
            match = re.match(r"chain (\d+) (shifted|mismatched)(.*)", line)
            if match:
                simulated[int(match.group(1))] = (match.group(2) == "shifted", match.group(2) + match.group(3))

    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        text = f"chain {index}: scan_in[{index}] -> scan_out[{index}]"
        if "domains" in chain:
            text += (f", length {chain['length']}, domain {'+'.join(chain['domains'])}, "
                     f"{'inverting' if chain['inversions'] % 2 else 'non-inverting'}")
            if chain.get("latches"):
                text += f", {chain['latches']} lockup latches"
        if index in simulated:
            text += f", simulation {simulated[index][1]}"
            if not simulated[index][0]:
                chain["problems"].append("simulation")
        elif not options.trace_only and not chain["problems"]:
            chain["problems"].append("no simulation result")
        if chain["problems"]:
            text += " (" + "; ".join(chain["problems"]) + ")"
        report.item(text, ok=not chain["problems"])
    report.item(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} scan flops"
                + (", simulation not run" if options.trace_only else ""), ok=not options.trace_only)


if __name__ == "__main__":
    run_checked(main, "scan")
