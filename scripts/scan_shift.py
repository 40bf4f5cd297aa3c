#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a gate-level netlist."""
import argparse
import os
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name)
               for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    with open(path) as handle:
        tokens = [t for t in LIBERTY_TOKEN.findall(handle.read())
                  if not t.startswith("/*") and t != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ";"
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + 1
        else:
            position += 1
    return root


def classify_cells(path):
    """Cell roles for tracing: buffer, inverter, clock gate, scan flop, flop."""
    library = parse_liberty(path)
    cells = {}
    for library_group in library[3]:
        for cell in library_group[3]:
            if cell[0] != "cell":
                continue
            name = cell[1][0]
            pins = {g[1][0]: g[2] for g in cell[3] if g[0] == "pin"}
            inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
            outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
            info = {"inputs": inputs, "outputs": outputs, "role": "logic"}
            kinds = {g[0] for g in cell[3]}
            if "clock_gating_integrated_cell" in cell[2]:
                info["role"] = "clock_gate"
                info["clock"] = flagged(pins, "clock_gate_clock_pin")
                info["out"] = flagged(pins, "clock_gate_out_pin")
                info["test"] = flagged(pins, "clock_gate_test_pin")
            elif "ff" in kinds:
                test = [g for g in cell[3] if g[0] == "test_cell"]
                info["role"] = "flop"
                flop = next(g for g in cell[3] if g[0] == "ff")
                info["clock"] = flop[2]["clocked_on"].strip("()")
                if test:
                    signals = {g[2].get("signal_type"): g[1][0]
                               for g in test[0][3] if g[0] == "pin"}
                    info["role"] = "scan_flop"
                    info["scan_in"] = signals["test_scan_in"]
                    info["scan_enable"] = signals["test_scan_enable"]
                    info["scan_out"] = {signals["test_scan_out"]: 0}
                    if "test_scan_out_inverted" in signals:
                        info["scan_out"][signals["test_scan_out_inverted"]] = 1
            elif len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
                if function == inputs[0]:
                    info["role"] = "buffer"
                elif function in ("!" + inputs[0], inputs[0] + "'"):
                    info["role"] = "inverter"
            cells[name] = info
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


def flagged(pins, attribute):
    return next((pin for pin, values in pins.items() if values.get(attribute) == "true"), None)


# Netlist

NETLIST_TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<symbol>[()\[\]{},;.=:\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text):
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"netlist line {line}: cannot read '{match.group()}'")
        if kind == "escaped":
            yield "name", match.group("escaped")
        elif kind == "word":
            yield "name", match.group()
        else:
            yield kind, match.group()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        self.ports = {}
        self.assigns = {}
        self.instances = []
        self.module = None
        self.parse(tokens)

    def parse(self, tokens):
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise CheckError("netlist ends inside a statement")
            kind, value = tokens[position]
            if expected is not None and value != expected:
                raise CheckError(f"netlist: expected '{expected}' and found '{value}'")
            position += 1
            return value

        def peek():
            return tokens[position][1] if position < len(tokens) else None

        def expression():
            """Tokens of one connection or right-hand side, up to the closing bracket or ';'."""
            depth = 0
            parts = []
            while True:
                value = peek()
                if value is None:
                    raise CheckError("netlist ends inside an expression")
                if depth == 0 and value in (")", ";", ",", "="):
                    return parts
                if value in ("(", "{", "["):
                    depth += 1
                elif value in (")", "}", "]"):
                    depth -= 1
                parts.append(take())

        while peek() is not None and peek() != "module":
            take()
        take("module")
        self.module = take()
        while take() != ";":
            pass

        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if keyword != "wire":
                        self.ports[name] = (keyword, width)
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = net_name(expression())
                take("=")
                source = net_name(expression())
                take(";")
                if target.startswith("wide:") or source.startswith("wide:"):
                    raise CheckError("netlist: an assign of more than one bit")
                self.assigns[target] = source
            else:
                cell = keyword
                if peek() == "#":
                    raise CheckError(f"netlist: parameters on an instance of {cell}")
                name = take()
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = net_name(expression())
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                self.instances.append((cell, name, connections))
        if "module" in (value for _, value in tokens[position:]):
            raise CheckError("netlist holds more than one module, and only a flat one is read")

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def net_name(parts):
    """One bit as a flat name, a constant as 'const:...', anything wider as 'wide:...'."""
    if not parts:
        return "unconnected"
    if len(parts) == 1:
        return "const:" + parts[0] if "'" in parts[0] else parts[0]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]" and parts[2].isdigit():
        return f"{parts[0]}[{parts[2]}]"
    return "wide:" + "".join(parts)


# Tracing

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for index, (cell, name, connections) in enumerate(netlist.instances):
            info = cells.get(cell)
            if info is None:
                continue
            for pin in info["outputs"]:
                net = connections.get(pin)
                if net and net != "unconnected":
                    self.drivers[net] = (index, pin)
        self.input_bits = {}
        for port, (direction, _) in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(port):
                    self.input_bits[bit] = port
        self.clock_roots = {}

    def instance(self, index):
        return self.netlist.instances[index]

    def role(self, index):
        info = self.cells.get(self.instance(index)[0])
        return info["role"] if info else "macro"

    def source(self, net, through_gates=False):
        """Follows assigns, buffers and inverters (and clock gates if asked) back from a net.

        Returns the net reached, the driving instance and pin there (None at a port, a constant or
        an undriven net) and the count of inversions on the way."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"loop of buffers at {net}")
            seen.add(net)
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net in self.input_bits or net.startswith("const:") or net not in self.drivers:
                return net, None, inversions
            index, pin = self.drivers[net]
            cell, name, connections = self.instance(index)
            info = self.cells[cell]
            if info["role"] in ("buffer", "inverter"):
                inversions += info["role"] == "inverter"
                net = connections.get(info["inputs"][0], "unconnected")
            elif through_gates and info["role"] == "clock_gate" and pin == info["out"]:
                net = connections.get(info["clock"], "unconnected")
            else:
                return net, (index, pin), inversions

    def clock_of(self, index):
        cell, name, connections = self.instance(index)
        net = connections.get(self.cells[cell]["clock"], "unconnected")
        if net not in self.clock_roots:
            root, driver, inversions = self.source(net, through_gates=True)
            if driver is not None or root not in self.input_bits:
                self.clock_roots[net] = None
            else:
                self.clock_roots[net] = root + (" inverted" if inversions % 2 else "")
        return self.clock_roots[net]

    def trace_chain(self, scan_in, scan_out):
        """Flops from scan_in to scan_out, and the inversions between them."""
        flops = []
        members = set()
        inversions = 0
        net = scan_out
        while True:
            net, driver, steps = self.source(net)
            inversions += steps
            if driver is None:
                if net == scan_in:
                    flops.reverse()
                    return flops, inversions
                if net.startswith("const:"):
                    raise CheckError(f"tied to {net[6:]} after {len(flops)} flops")
                if net in self.input_bits:
                    raise CheckError(f"reaches input {net} after {len(flops)} flops, not {scan_in}")
                raise CheckError(f"net {net} has no driver, after {len(flops)} flops")
            index, pin = driver
            cell, name, connections = self.instance(index)
            info = self.cells[cell]
            if info["role"] != "scan_flop" or pin not in info["scan_out"]:
                raise CheckError(f"net {net} is driven by {cell} {name} pin {pin}, "
                                 f"after {len(flops)} flops")
            if index in members:
                raise CheckError(f"loops back to {name} after {len(flops)} flops")
            members.add(index)
            inversions += info["scan_out"][pin]
            flops.append(index)
            net = connections.get(info["scan_in"], "unconnected")


def tcl_list_setting(path, variable):
    """A Tcl list of globs set by 'set VARIABLE {...}' in a settings file, as regexes."""
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{variable}\s+\{{(.*)\}}\s*$", line)
            if match:
                break
        else:
            raise CheckError(f"{path} sets no {variable}")
    items = re.findall(r"\{([^{}]*)\}|(\S+)", match.group(1))
    return [re.compile(tcl_glob(braced or bare)) for braced, bare in items]


def tcl_glob(pattern):
    out = []
    position = 0
    while position < len(pattern):
        char = pattern[position]
        if char == "\\" and position + 1 < len(pattern):
            position += 1
            out.append(re.escape(pattern[position]))
        elif char == "*":
            out.append(".*")
        elif char == "?":
            out.append(".")
        elif char == "[":
            end = pattern.index("]", position)
            out.append("[" + pattern[position + 1:end] + "]")
            position = end
        else:
            out.append(re.escape(char))
        position += 1
    return "".join(out) + r"\Z"


# Pattern and testbench

def chain_pattern(chain, length):
    """Walking one at the chain's own position, alternating bits, then a PRBS-15 of its own seed."""
    bits = [int(t == chain) for t in range(32)]
    bits += [t % 2 for t in range(32)]
    state = 0x5A5A ^ (chain + 1)
    while len(bits) < length:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits[:length]


def write_testbench(path, netlist, options, patterns, cycles):
    width = len(patterns)
    ports = []
    for port, (direction, port_width) in netlist.ports.items():
        declared = "" if port_width is None else f"[{port_width[0]}:{port_width[1]}] "
        ports.append((port, direction, declared))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    held_high = {options.scan_enable, options.test_mode}
    for port, direction, declared in ports:
        if direction == "input":
            value = "1'b1" if port in held_high else "'0"
            lines.append(f"    logic {declared}{port} = {value};")
        else:
            lines.append(f"    wire {declared}{port};")
    lines.append(f"    logic [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("")
    connections = ",\n".join(f"        .{port}({port})" for port, _, _ in ports)
    lines += [f"    {netlist.module} dut (", connections, "    );", ""]

    half = options.period / 2
    toggles = " ".join(f"{clock} = ~{clock};" for clock in options.clock)
    lines += [f"    always #{half:g} begin {toggles} end", ""]

    lines.append("    initial begin")
    for t in range(cycles):
        word = "".join(str(patterns[chain][t]) for chain in reversed(range(width)))
        lines.append(f"        pattern[{t}] = {width}'b{word};")
    lines.append("    end")
    lines.append("")

    first_clock = options.clock[0]
    releases = " ".join(f"{reset} = 1'b1;" for reset in options.reset)
    lines += [
        "    initial begin",
        f"        repeat (3) @(negedge {first_clock});",
        f"        {releases}",
        f"        for (int t = 0; t < {cycles}; t++) begin",
        f"            @(negedge {first_clock});",
        f'            $display("SAMPLE %0d %b", t, {options.scan_out});',
        f"            {options.scan_in} = pattern[t];",
        "        end",
        '        $display("SHIFT DONE");',
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_samples(log, width, cycles):
    samples = {}
    done = False
    for line in log.splitlines():
        match = re.match(r"\s*SAMPLE (\d+) ([01xXzZ]+)\s*$", line)
        if match:
            if len(match.group(2)) != width:
                raise CheckError(f"a sample of {len(match.group(2))} bits in the simulation log")
            samples[int(match.group(1))] = match.group(2)
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(samples) != cycles:
        raise CheckError(f"the simulation gave {len(samples)} of {cycles} samples"
                         + ("" if done else " and did not finish"))
    return [samples[t] for t in range(cycles)]


def compare(chain, length, inversions, pattern, outputs):
    """Problems of one chain's output against its pattern delayed by its length."""
    flip = inversions % 2
    unknown = [t for t in range(length, len(outputs)) if outputs[t] not in "01"]
    if unknown:
        return f"X at scan_out[{chain}] in shift cycle {unknown[0]} ({len(unknown)} cycles)"
    wrong = [t for t in range(length, len(outputs))
             if int(outputs[t]) != pattern[t - length] ^ flip]
    if not wrong:
        return None
    message = (f"scan_out[{chain}] differs from its pattern in {len(wrong)} cycles "
               f"from cycle {wrong[0]}")
    for delay in range(len(outputs) - 16):
        if all(outputs[t] in "01" and int(outputs[t]) == pattern[t - delay] ^ flip
               for t in range(delay, len(outputs))):
            message += f"; the pattern comes back after {delay} shifts, not {length}"
            break
    return message


# Main

def main():
    if "--" in sys.argv:
        split = sys.argv.index("--")
        arguments, simulate = sys.argv[1:split], sys.argv[split + 1:]
    else:
        arguments, simulate = sys.argv[1:], []
    parser = argparse.ArgumentParser(
        description="Trace and shift every scan chain of a gate-level netlist. "
                    "The simulator command follows '--' and is given WORK TOP FILES...")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "scan"))
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--clock", action="append", help="clock port (clk and pix_clk if none)")
    parser.add_argument("--reset", action="append",
                        help="active-low reset port (rst_n and pix_rst_n if none)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--margin", type=int, default=96, help="shifts beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--trace-only", action="store_true", help="skip the simulation")
    options = parser.parse_args(arguments)
    options.clock = options.clock or ["clk", "pix_clk"]
    options.reset = options.reset or ["rst_n", "pix_rst_n"]
    if not simulate and not options.trace_only:
        parser.error("no simulator command after '--'")

    try:
        return check(options, simulate)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


def check(options, simulate):
    start = time.time()
    for path in (options.netlist, options.liberty, options.settings):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    cells = classify_cells(options.liberty)
    netlist = Netlist(options.netlist)
    design = Design(netlist, cells)
    for port in [options.scan_in, options.scan_out, options.scan_enable, options.test_mode,
                 *options.clock, *options.reset]:
        if port not in netlist.ports:
            raise CheckError(f"netlist has no port {port}")
    print(f"read {options.netlist}: {len(netlist.instances)} instances "
          f"in {time.time() - start:.1f} s")

    # Chains
    scan_ins = sorted(netlist.port_bits(options.scan_in), key=bit_index)
    scan_outs = sorted(netlist.port_bits(options.scan_out), key=bit_index)
    if len(scan_ins) != len(scan_outs):
        raise CheckError(f"{len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs")
    first_stages = tcl_list_setting(options.settings, "first_stage_patterns")
    failures = []
    chains = []
    for chain, (scan_in, scan_out) in enumerate(zip(scan_ins, scan_outs)):
        try:
            flops, inversions = design.trace_chain(scan_in, scan_out)
        except CheckError as error:
            failures.append(f"chain {chain} from {scan_out}: {error}")
            chains.append(None)
            continue
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        chains.append((flops, inversions))

    # Every scan flop in exactly one chain, and no flop left without scan
    owner = {}
    for chain, traced in enumerate(chains):
        for index in traced[0] if traced else []:
            if index in owner:
                failures.append(f"flop {netlist.instances[index][1]} lies in chains "
                                f"{owner[index]} and {chain}")
            owner[index] = chain
    scan_flops = [i for i in range(len(netlist.instances)) if design.role(i) == "scan_flop"]
    plain_flops = [i for i in range(len(netlist.instances)) if design.role(i) == "flop"]
    if all(chains):
        unchained = [i for i in scan_flops if i not in owner]
        if unchained:
            failures.append(f"scan flops on no chain: {len(unchained)}, "
                            f"for example {netlist.instances[unchained[0]][1]}")
    if plain_flops:
        failures.append(f"flops without scan: {len(plain_flops)}, "
                        f"for example {netlist.instances[plain_flops[0]][1]}")

    # Scan enables of flops and clock gates
    wrong_enables = []
    for index in range(len(netlist.instances)):
        cell, name, connections = netlist.instances[index]
        info = cells.get(cell, {})
        pin = info.get("scan_enable") if info.get("role") == "scan_flop" else info.get("test")
        if pin is None:
            continue
        net = connections.get(pin, "unconnected")
        root, driver, inversions = design.source(net)
        if driver is not None or root != options.scan_enable or inversions % 2:
            wrong_enables.append(f"{name} from {root}" + (" inverted" if inversions % 2 else ""))
    if wrong_enables:
        failures.append(f"scan enables not from {options.scan_enable}: {len(wrong_enables)}, "
                        f"for example {wrong_enables[0]}")

    # Clock domains and last flops
    report = []
    for chain, traced in enumerate(chains):
        if not traced:
            continue
        flops, inversions = traced
        domains = {}
        for index in flops:
            domains.setdefault(design.clock_of(index), index)
        if None in domains:
            failures.append(f"chain {chain}: the clock of {netlist.instances[domains[None]][1]} "
                            f"does not trace to a clock port")
        if len(domains) > 1:
            examples = ", ".join(f"{netlist.instances[i][1]} on {d}" for d, i in domains.items())
            failures.append(f"chain {chain} crosses clock domains ({examples})")
        if flops:
            last = netlist.instances[flops[-1]][1]
            if any(pattern.match(last) for pattern in first_stages):
                failures.append(f"chain {chain} ends on the synchronizer first stage {last}")
            report.append((chain, len(flops), inversions, "/".join(str(d) for d in domains), last))
    for domain in {d for r in report for d in r[3].split("/")} - {"None"}:
        if domain not in options.clock:
            failures.append(f"chains are clocked from {domain}, which the testbench does not drive")

    print()
    print(f"{'chain':>5} {'flops':>6} {'inv':>4}  {'clock':<8} last flop")
    for chain, length, inversions, domain, last in report:
        print(f"{chain:>5} {length:>6} {inversions:>4}  {domain:<8} {last}")
    print(f"{len(scan_flops)} scan flops, {sum(r[1] for r in report)} on chains; "
          f"traced in {time.time() - start:.1f} s")
    print()

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    if options.trace_only:
        print("PASS: trace only, not simulated")
        return 0

    # Simulation
    os.makedirs(options.work, exist_ok=True)
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + options.margin
    patterns = [chain_pattern(chain, cycles) for chain in range(len(chains))]
    testbench = os.path.join(options.work, "scan_shift_tb.sv")
    write_testbench(testbench, netlist, options, patterns, cycles)
    macros = sorted({cell for cell, _, _ in netlist.instances if cell not in cells})
    macro_files = []
    for macro in macros:
        path = os.path.join(SRAM_MODELS, macro + ".v")
        if not os.path.isfile(path):
            raise CheckError(f"no model for cell {macro} ({path})")
        macro_files.append(path)
    if macro_files:
        macro_files.append(os.path.join(SRAM_MODELS, SRAM_CORE))
    files = [testbench, os.path.abspath(options.netlist), *CELL_MODELS, *macro_files]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    command = [*simulate, os.path.abspath(options.work), "scan_shift_tb", *files]
    log_path = os.path.join(options.work, "simulation.log")
    simulated = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired as expired:
        with open(log_path, "w") as handle:
            handle.write(expired.stdout or "")
        raise CheckError(f"the simulation did not end within {options.timeout} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise CheckError(f"the simulator exited with {result.returncode} (log {log_path}):\n{tail}")
    samples = read_samples(result.stdout, len(chains), cycles)
    print(f"shifted {cycles} cycles in {time.time() - simulated:.0f} s")

    width = len(chains)
    for chain, (flops, inversions) in enumerate(chains):
        outputs = [word[width - 1 - chain] for word in samples]
        problem = compare(chain, len(flops), inversions, patterns[chain], outputs)
        if problem:
            failures.append(problem)
            continue
        # X before the pattern arrives comes from flops that the reset pins do not clear
        unknown = sum(bit not in "01" for bit in outputs[:len(flops)])
        note = f", {unknown} X while the reset state shifted out" if unknown else ""
        print(f"chain {chain:>2}: pattern back after {len(flops)} shifts{note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {width} chains, {sum(len(f) for f, _ in chains)} flops, "
          f"{time.time() - start:.0f} s in all")
    return 0


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


if __name__ == "__main__":
    sys.exit(main())
