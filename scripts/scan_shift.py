#!/usr/bin/env python3
"""Trace the scan chains of a netlist and shift a random pattern through all of them in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)


class CheckError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, range or None)
        self.ranges = {}       # net name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (lhs bit, rhs bit)

    def port_bits(self, name):
        direction, span = self.ports[name]
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    text = re.sub(r"`\w+[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, name, literal, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", "\\" + escaped[1:]))
        elif name is not None:
            tokens.append(("id", name))
        elif literal is not None:
            tokens.append(("const", literal))
        elif number is not None:
            tokens.append(("num", number))
        elif other is not None:
            tokens.append(("sym", other))
    if text[position:].strip():
        raise CheckError(f"netlist: cannot read from offset {position}")
    return tokens


def literal_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" for digit in digits)
    elif base == "d":
        bits = f"{int(digits):b}"
    else:
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{token[1]}' at token {self.index}")
        self.index += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise CheckError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return literal_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{value}[{msb}]"]
            span = module.ranges.get(value)
            if span is None:
                return [value]
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        raise CheckError(f"{self.path}: cannot read the expression at '{value}'")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take()[1])
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "tri"):
                self.take()
                span = self.optional_range()
                while True:
                    name = self.take()[1]
                    if span is not None:
                        module.ranges[name] = span
                    if value != "wire" and value != "tri":
                        module.ports[name] = (value, span)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise CheckError(f"{self.path}: parameterised instance of {cell}")
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise CheckError(f"{self.path}: unexpected '{value}' in module {module.name}")


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text), path).modules()


# CELL CLASSES
def base_name(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else cell


def is_scan_flop(cell):
    return base_name(cell).startswith("SDFH")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", base_name(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", base_name(cell)) is not None


def is_clock_gate(cell):
    return base_name(cell).startswith("ICG")


# CONNECTIVITY
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out")


class Block:
    def __init__(self, module, part=None):
        self.module = module
        self.part_name = part.name if part else None
        self.part_bits = {port: part.port_bits(port) for port in part.ports} if part else {}
        part_outputs = {port for port, (direction, _) in part.ports.items() if direction == "output"} if part else set()
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            outputs = part_outputs if cell == self.part_name else OUTPUT_PINS
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((name, pin, position))
                    if pin in outputs:
                        self.drivers[bit] = (name, pin, position)
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.drivers.setdefault(left, ("assign", right, 0))
        self.outputs = set()
        self.inputs = set()
        for port, (direction, _) in module.ports.items():
            target = self.outputs if direction == "output" else self.inputs
            target.update(module.port_bits(port))

    def part_pin(self, instance, port, index):
        """Return the net on bit index of a partition port."""
        _, pins = self.cells[instance]
        names = self.part_bits[port]
        if len(pins.get(port, [])) != len(names):
            raise CheckError(f"{instance}: port {port} has {len(pins.get(port, []))} bits connected")
        return pins[port][names.index(f"{port}[{index}]")]


def clock_port(block, bit):
    for _ in range(256):
        if bit in block.inputs:
            return bit
        driver = block.drivers.get(bit)
        if driver is None:
            return None
        name, pin, _ = driver
        if name == "assign":
            bit = pin
            continue
        cell, pins = block.cells[name]
        if is_clock_gate(cell):
            bit = pins["CLK"][0]
        elif is_buffer(cell) or is_inverter(cell):
            bit = pins["A"][0]
        else:
            return None
    return None


def follow(block, start):
    """Return the chain stages that a net reaches through buffers and inverters."""
    ends = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        bit, inversions = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in block.outputs and re.match(r"scan_out\[\d+\]$", bit):
            ends.append(("out", int(bit[9:-1]), inversions))
        for alias in block.aliases.get(bit, []):
            stack.append((alias, inversions))
        for name, pin, position in block.loads.get(bit, []):
            cell, pins = block.cells[name]
            if is_buffer(cell) and pin == "A":
                stack.append((pins["Y"][0], inversions))
            elif is_inverter(cell) and pin == "A":
                stack.append((pins["Y"][0], inversions + 1))
            elif is_scan_flop(cell) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif cell == block.part_name and pin == "scan_in":
                index = int(block.part_bits["scan_in"][position][8:-1])
                ends.append(("part", (name, index), inversions))
    return ends


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def trace_chains(block, part_chains=None):
    """Walk every scan input to its scan output and return the chains found."""
    module = block.module
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise CheckError(f"{module.name}: no scan_in or scan_out port")
    chains = {}
    on_chain = set()
    for bit in module.port_bits("scan_in"):
        index = int(bit[8:-1])
        net = bit
        length = 0
        inversions = 0
        first = last = None
        domains = set()
        segments = []
        while True:
            ends = follow(block, net)
            if len(ends) != 1:
                where = "nothing" if not ends else ", ".join(str(end[1]) for end in ends)
                raise CheckError(f"chain {index}: net {net} after {length} stages reaches {where}")
            kind, target, extra = ends[0]
            inversions += extra
            if kind == "out":
                if target != index:
                    raise CheckError(f"chain {index}: ends at scan_out[{target}]")
                break
            if kind == "flop":
                if target in on_chain:
                    raise CheckError(f"chain {index}: {unescape(target)} is reached twice")
                on_chain.add(target)
                cell, pins = block.cells[target]
                domains.add(clock_port(block, pins["CLK"][0]))
                length += 1
                inversions += 1
                first = first or unescape(target)
                last = unescape(target)
                net = pins["QN"][0]
            else:
                if part_chains is None:
                    raise CheckError(f"chain {index}: reaches a partition without its chains")
                instance, part_bit = target
                if (instance, part_bit) in on_chain:
                    raise CheckError(f"chain {index}: {instance}.scan_in[{part_bit}] is reached twice")
                on_chain.add((instance, part_bit))
                cell, pins = block.cells[instance]
                inner = part_chains[part_bit]
                domains.add(clock_port(block, pins["clk_core"][0]))
                length += inner["length"]
                inversions += inner["inversions"]
                first = first or f"{instance}/{inner['first']}"
                last = f"{instance}/{inner['last']}"
                segments.append((instance, part_bit))
                net = block.part_pin(instance, "scan_out", part_bit)
        if len(domains) != 1 or None in domains:
            raise CheckError(f"chain {index}: clock domains {sorted(map(str, domains))}")
        chains[index] = {
            "length": length, "inversions": inversions, "domain": domains.pop(),
            "first": first, "last": last, "segments": segments,
        }
    flops = {name for name, (cell, _) in block.cells.items() if is_scan_flop(cell)}
    missed = flops - on_chain
    if missed:
        sample = ", ".join(sorted(unescape(name) for name in missed)[:3])
        raise CheckError(f"{module.name}: {len(missed)} scan flops on no chain ({sample})")

    # Only flops with an asynchronous reset may stay outside the chains
    others = sorted(unescape(name) for name, (cell, _) in block.cells.items()
                    if re.match(r"(DFF|SDFL|DHL|DLL)", base_name(cell)) and not base_name(cell).startswith("DFFASR"))
    if others:
        raise CheckError(f"{module.name}: {len(others)} storage cells without scan ({', '.join(others[:3])})")
    return chains


# CHAIN REPORT
def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "length", "first", "last"]:
        raise CheckError(f"{path}: header line missing")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows[int(fields[0])] = {
            "domain": fields[1], "length": int(fields[2]),
            "first": re.sub(r"\\(.)", r"\1", fields[3]),
            "last": re.sub(r"\\(.)", r"\1", fields[4]),
        }
    if not rows:
        raise CheckError(f"{path}: no chains listed")
    return rows


def compare(chains, report, label):
    problems = []
    for index in sorted(set(chains) | set(report)):
        if index not in report:
            problems.append(f"{label} chain {index}: in the netlist, not in the report")
            continue
        if index not in chains:
            problems.append(f"{label} chain {index}: in the report, not in the netlist")
            continue
        found, listed = chains[index], report[index]
        for field in ("domain", "length", "first", "last"):
            if str(found[field]) != str(listed[field]):
                problems.append(f"{label} chain {index}: {field} {found[field]} in the netlist, "
                                f"{listed[field]} in the report")
    return problems


# CELL MODELS
def kit_modules(kit_dir):
    modules = {}
    for file_name in KIT_FILES:
        text = (kit_dir / file_name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, flags=re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules


SCAN_FLOP = """module SCAN_FLOP (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule
"""


def write_cells(used, kit_dir, path):
    """Write one model for every cell in use, renamed for its size and threshold."""
    kit = kit_modules(kit_dir)
    replacements = {}
    for model in sorted((ROOT / "tb" / "models").glob("*.sv")):
        text = model.read_text()
        name = re.search(r"^module\s+(\w+)", text, flags=re.M).group(1)
        replacements[base_name(name)] = (name, text)
    ffs = (kit_dir / "dff.v").read_text()
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", ffs, flags=re.M | re.S):
        replacements[base_name(match.group(1))] = (match.group(1), match.group(0))
    lines = ["// Generated by scripts/scan_shift.py from the platform's cell models and tb/models.", ""]
    missing = []
    for cell in sorted(used):
        match = CELL_SUFFIX.match(cell)
        if not match:
            continue
        base = match.group(1)
        family = re.sub(r"x\w+$", "x1", base)
        if base.startswith("SDFH"):
            name, text = "SCAN_FLOP", SCAN_FLOP
        elif base in replacements:
            name, text = replacements[base]
        elif is_clock_gate(cell) and family in replacements:
            # Every clock gate size takes the behavioural model of ICGx1
            name, text = replacements[family]
        elif f"{base}_ASAP7_75t_R" in kit:
            name, text = f"{base}_ASAP7_75t_R", kit[f"{base}_ASAP7_75t_R"]
            if re.search(r"\baltos_\w+\s*\(", text):
                missing.append(cell)
                continue
            text = re.sub(r"specify.*?endspecify", "", text, flags=re.S)
        else:
            missing.append(cell)
            continue
        lines.append(re.sub(rf"\b{name}\b", cell, text).strip())
        lines.append("")
    if missing:
        raise CheckError(f"no Verilator model for {', '.join(missing)}")
    path.write_text("\n".join(lines))


# HARNESS
def write_harness(module, chains, path, margin, seed):
    count = max(chains) + 1
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + margin
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    inverts = ", ".join(str(chains[index]["inversions"] % 2) for index in range(count))
    connections = []
    for port, (direction, span) in module.ports.items():
        if direction == "output":
            connections.append(f"    .{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port.startswith("clk"):
            connections.append(f"    .{port}(shift_clock)")
        elif port.startswith("rst"):
            connections.append(f"    .{port}(reset_n)")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f"    .{port}({port})")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        else:
            connections.append(f"    .{port}('0)")
    text = f"""// Generated by scripts/scan_shift.py for {module.name}.
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic              shift_clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit                sent [CHAINS][CYCLES];
  logic [31:0]       state [CHAINS];
  int                mismatches [CHAINS];
  int                errors;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // SHIFT
  // Test mode bypasses the reset synchronizers, and the resets stay released
  // through the shift. Bits are applied and sampled together, half a period
  // before each rising edge, so a chain of length L returns the bit sent L
  // cycles earlier.
  initial begin
    #1 scan_mode = 1'b1;
    #1 reset_n = 1'b1;
    #1 scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ ({seed} * 32'h01000193) ^ (chain * 32'h85ebca6b);
      mismatches[chain] = 0;
    end
    errors = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
          mismatches[chain]++;
          if (errors < 20) begin
            $display("SCAN ERROR chain %0d cycle %0d expected %b got %b", chain, cycle,
                     sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain], scan_out[chain]);
          end
          errors++;
        end
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d compared %0d mismatches %0d", chain, LENGTH[chain],
               CYCLES - LENGTH[chain], mismatches[chain]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
"""
    path.write_text(text)


# BUILD AND RUN
def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="the flow's scan_chains.txt")
    parser.add_argument("--part-netlist", type=Path, help="partition netlist, for the top")
    parser.add_argument("--part-chains", type=Path, help="partition chain report, for the top")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=int, default=256, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    summary = args.work / "scan_shift.txt"
    if summary.exists():
        summary.unlink()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL scan shift: FLOW_HOME is not set")
        return 1
    kit_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"

    try:
        for path in [args.netlist, args.chains] + [p for p in (args.part_netlist, args.part_chains) if p]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        if bool(args.part_netlist) != bool(args.part_chains):
            raise CheckError("--part-netlist and --part-chains go together")

        problems = []
        used = set()
        part_chains = None
        part_name = None
        if args.part_netlist:
            part_modules = read_netlist(args.part_netlist)
            if len(part_modules) != 1:
                raise CheckError(f"{args.part_netlist}: expected one module")
            part_module = next(iter(part_modules.values()))
            part_name = part_module.name
            part_block = Block(part_module)
            part_chains = trace_chains(part_block)
            problems += compare(part_chains, read_report(args.part_chains), part_name)
            used |= {cell for cell, _, _ in part_module.instances}
            print(f"{part_name}: {len(part_chains)} chains, lengths "
                  f"{sorted({chain['length'] for chain in part_chains.values()})}")

        modules = read_netlist(args.netlist)
        if len(modules) != 1:
            raise CheckError(f"{args.netlist}: expected one module")
        module = next(iter(modules.values()))
        block = Block(module, part_module if args.part_netlist else None)
        chains = trace_chains(block, part_chains)
        used |= {cell for cell, _, _ in module.instances}

        instances = [name for cell, name, _ in module.instances if cell == part_name] if part_name else []
        report = read_report(args.chains)
        own = {index: chain for index, chain in chains.items() if not chain["segments"]}
        problems += compare(own, report, module.name)
        # Partition p carries chains 8 p to 8 p + 7 of the top
        for index, chain in sorted(chains.items()):
            expected = [(f"u_part{index // 8}", index % 8)] if index < 8 * len(instances) else []
            if chain["segments"] != expected:
                problems.append(f"{module.name} chain {index}: passes {chain['segments']}, expected {expected}")
        if problems:
            for problem in problems:
                print(f"MISMATCH {problem}")
            raise CheckError(f"{len(problems)} differences between netlist and chain report")

        with open(args.work / "chains.txt", "w") as handle:
            handle.write("chain domain length inversions first last\n")
            for index, chain in sorted(chains.items()):
                handle.write(f"{index} {chain['domain']} {chain['length']} {chain['inversions']} "
                             f"{chain['first']} {chain['last']}\n")
        print(f"{module.name}: {len(chains)} chains traced, lengths "
              f"{sorted({chain['length'] for chain in chains.values()})}, all match {args.chains}")

        # Simulation
        macros = [cell for cell in used if not CELL_SUFFIX.match(cell) and cell != part_name]
        macro_files = []
        for macro in sorted(macros):
            source = ROOT / "rtl" / "models" / f"{macro}.sv"
            if not source.is_file():
                raise CheckError(f"no model for macro {macro}")
            macro_files.append(str(source))
        cells = args.work / "cells.v"
        write_cells(used, kit_dir, cells)
        harness = args.work / "scan_shift_tb.sv"
        write_harness(module, chains, harness, args.margin, args.seed)
        sources = [str(harness), str(cells)] + macro_files
        sources += [str(args.part_netlist)] if args.part_netlist else []
        sources.append(str(args.netlist))

        build_log = args.work / "build.log"
        built = time.time()
        code = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
                    "-Mdir", str(args.work / "obj"), "-o", "scan_shift_tb"] + sources, build_log)
        if code != 0:
            raise CheckError(f"Verilator build failed (see {build_log})")
        print(f"built in {time.time() - built:.0f} s")

        run_log = args.work / "run.log"
        ran = time.time()
        code = run([str(args.work / "obj" / "scan_shift_tb")], run_log)
        lines = run_log.read_text().splitlines()
        print(f"ran in {time.time() - ran:.0f} s")
        for line in lines:
            if line.startswith("SCAN ERROR"):
                print(line)
        results = {}
        for line in lines:
            match = re.match(r"SCAN CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+)$", line)
            if match:
                results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
        verdict = [line for line in lines if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")]
        failed = code != 0 or verdict != ["SCAN PASS"] or set(results) != set(chains)
        with open(summary, "w") as handle:
            handle.write("chain domain length inversions compared mismatches\n")
            for index, chain in sorted(chains.items()):
                compared, mismatches = results.get(index, ("-", "-"))
                handle.write(f"{index} {chain['domain']} {chain['length']} {chain['inversions']} "
                             f"{compared} {mismatches}\n")
        if failed:
            bad = sorted(index for index, (_, mismatches) in results.items() if mismatches)
            raise CheckError(f"shift failed on chains {bad or 'unknown'} (exit {code}, see {run_log})")
    except CheckError as error:
        print(f"FAIL scan shift {args.netlist}: {error}")
        return 1
    print(f"PASS scan shift {module.name}: {len(chains)} chains in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
