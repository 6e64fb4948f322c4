#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LIB = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
IO_LIB = os.path.join(PDK, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
SRAM_LIB_DIR = os.path.join(PDK, "sg13g2_sram", "lib")

SHIFT_PERIOD_NS = 40
EXTRA_CYCLES = 256

# Top-level port roles in shift mode
HIGH_PORTS = {"rst_n", "test_mode", "scan_en"}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate\w+|inv)_\d+$")
ENABLE_GATE = re.compile(r"^sg13g2_(nand2|and2)_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)(_\d+)?$")
CONSTANT = re.compile(r"^1'b[01]$")

# Spare scan flops carry this prefix and stay out of the chains while every input is tied
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


def log(message):
    print(message, flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.span = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def bit_name(name, index):
    return "%s[%d]" % (name, index)


def expand(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [bit_name(name, index) for index in range(msb, lsb + step, step)]


def normal_name(token):
    if token.startswith("\\") and PLAIN_NAME.match(token[1:]):
        return token[1:]
    return token


def parse_verilog(path):
    """Read a structural netlist as written by OpenROAD."""
    with open(path) as stream:
        text = stream.read()
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]
    modules = {}
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError("%s: unexpected end of file" % path)
        token = tokens[position][0]
        if expected is not None and token != expected:
            raise NetlistError("%s: expected '%s' near character %d, found '%s'"
                               % (path, expected, tokens[position][1], token))
        position += 1
        return token

    def parse_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def parse_expression(module):
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(parse_expression(module))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token == ")":
            return []
        token = take()
        if re.match(r"^\d+'", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1].lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> index) & 1) for index in range(width - 1, -1, -1)]
        name = normal_name(token)
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [bit_name(name, index) for index in range(msb, lsb + step, step)]
            take("]")
            return [bit_name(name, msb)]
        return expand(name, module.ranges)

    while peek() is not None:
        take("module")
        module = Module(normal_name(take()))
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(normal_name(token))
        take(")")
        take(";")
        while peek() != "endmodule":
            start = tokens[position][1]
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                declared = None
                if peek() == "[":
                    declared = parse_range()
                while True:
                    name = normal_name(take())
                    if declared is not None:
                        module.ranges[name] = declared
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                left = parse_expression(module)
                take("=")
                right = parse_expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (path, len(left), len(right)))
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(keyword, normal_name(take()))
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance.pins[pin] = parse_expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.span[instance.name] = (start, tokens[position - 1][1] + 1)
                module.instances.append(instance)
        take("endmodule")
        modules[module.name] = module
    return modules, text


def read_model_ports(paths):
    """Read the pin directions and widths of every model module."""
    models = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?"
                                           r"(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
                direction = declaration.group(1)
                width = None
                if declaration.group(2) is not None:
                    width = (int(declaration.group(2)), int(declaration.group(3)))
                for pin in declaration.group(4).split(","):
                    pins[pin.strip()] = (direction, width)
            models[name] = pins
    return models


class Design:
    """One module with its nets indexed for tracing."""

    def __init__(self, module, pin_info):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.assign_loads = {}
        self.pin_info = pin_info
        for instance in module.instances:
            info = pin_info(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in info:
                    raise NetlistError("%s %s has no pin %s" % (instance.cell, instance.name, pin))
                direction, width = info[pin]
                if width is None:
                    names = [pin]
                else:
                    names = expand(pin, {pin: width})
                if len(names) != len(bits):
                    raise NetlistError("%s pin %s has %d bits, connected to %d"
                                       % (instance.name, pin, len(names), len(bits)))
                for name, net in zip(names, bits):
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((instance, name))
        self.assign_source = {}
        for left, right in module.assigns:
            self.assign_loads.setdefault(right, []).append(left)
            self.assign_source[left] = right
        self.outputs = set()
        for port, direction in module.direction.items():
            if direction == "output":
                self.outputs.update(expand(port, module.ranges))

    def tied(self, net, depth=0):
        """Tell whether a net is a constant or is driven by a tie cell alone."""
        if CONSTANT.match(net):
            return True
        if net in self.assign_source and depth < 64:
            return self.tied(self.assign_source[net], depth + 1)
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and bool(TIE_CELL.match(drivers[0][0].cell))

    def untied_inputs(self, instance):
        """List the input pins of a cell that are open or not tied."""
        untied = []
        for pin, (direction, width) in sorted(self.pin_info(instance.cell).items()):
            if direction != "input":
                continue
            if pin not in instance.pins or not all(self.tied(net) for net in instance.pins[pin]):
                untied.append(pin)
        return untied

    def net_of(self, instance, pin):
        info = self.pin_info(instance.cell)
        base = pin.split("[")[0]
        direction, width = info[base]
        if width is None:
            return instance.pins[base][0]
        names = expand(base, {base: width})
        return instance.pins[base][names.index(pin)]


def classify(cell, pins):
    if "SCD" in pins and "Q" in pins:
        return "flop"
    if ("GATE_N" in pins or "GATE" in pins) and "D" in pins and "Q" in pins and "CLK" not in pins:
        return "latch"
    if BUFFER_CELL.match(cell):
        return "inverter" if "_inv_" in cell else "buffer"
    if cell.startswith("sg13g2_IOPadIn") or cell.startswith("sg13g2_IOPadOut"):
        return "buffer"
    return "logic"


def buffer_output(design, instance, pin):
    """Give the output net that a buffer-like cell drives from an input pin."""
    if instance.cell.startswith("sg13g2_IOPadIn"):
        return instance.pins["p2c"][0] if pin == "pad" else None
    if instance.cell.startswith("sg13g2_IOPadOut"):
        return instance.pins["pad"][0] if pin == "c2p" else None
    info = design.pin_info(instance.cell)
    outputs = [name for name, (direction, _) in info.items() if direction == "output"]
    if len(outputs) != 1 or outputs[0] not in instance.pins:
        return None
    return instance.pins[outputs[0]][0]


def enable_nets(design):
    """Give the nets that carry the scan enable from its port, through pads, buffers and assigns."""
    port = next((name for name in design.module.ports if name.lower() == "scan_en"), None)
    nets = set()
    pending = [port] if port else []
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in design.loads.get(net, []):
            if classify(instance.cell, design.pin_info(instance.cell)) == "buffer":
                output = buffer_output(design, instance, pin)
                if output is not None:
                    pending.append(output)
        pending.extend(design.assign_loads.get(net, []))
    return nets


def gate_output(design, instance, pin):
    """Give the output of a scan output gate whose other input is the scan enable, or None."""
    if not ENABLE_GATE.match(instance.cell) or pin not in ("A", "B"):
        return None
    if not hasattr(design, "scan_enable_nets"):
        design.scan_enable_nets = enable_nets(design)
    other = instance.pins.get("B" if pin == "A" else "A")
    if other is None or other[0] not in design.scan_enable_nets:
        return None
    return buffer_output(design, instance, pin)


def scan_successors(design, net, inverted, blocks, depth=0):
    """List the scan elements that a net feeds, through buffers, inverters, pads, assigns and the gates that
    pass scan data while the scan enable is high."""
    if depth > 64:
        raise NetlistError("buffer loop at net %s" % net)
    found = []
    for instance, pin in design.loads.get(net, []):
        kind = classify(instance.cell, design.pin_info(instance.cell))
        if instance.cell in blocks:
            if pin.startswith(SCAN_IN + "["):
                found.append(("block", instance, pin, inverted))
        elif kind == "flop" and pin == "SCD":
            found.append(("flop", instance, pin, inverted))
        elif kind == "latch" and pin == "D":
            found.append(("latch", instance, pin, inverted))
        elif kind in ("buffer", "inverter"):
            output = buffer_output(design, instance, pin)
            if output is not None:
                found.extend(scan_successors(design, output, inverted ^ (kind == "inverter"), blocks, depth + 1))
        elif kind == "logic":
            output = gate_output(design, instance, pin)
            if output is not None:
                found.extend(scan_successors(design, output, inverted ^ ("nand" in instance.cell), blocks, depth + 1))
    for left in design.assign_loads.get(net, []):
        found.extend(scan_successors(design, left, inverted, blocks, depth + 1))
    if net in design.outputs and net.lower().startswith(SCAN_OUT + "["):
        found.append(("port", None, net, inverted))
    return found


def trace_chain(design, start, blocks):
    """Follow one chain from a scan input port to a scan output port."""
    net = start
    inverted = False
    flops = []
    latches = 0
    block_length = 0
    path = []
    limit = len(design.module.instances) + 10
    for _ in range(limit):
        found = scan_successors(design, net, inverted, blocks)
        if len(found) != 1:
            names = ", ".join("%s %s" % (kind, instance.name if instance else pin)
                              for kind, instance, pin, _ in found[:4])
            raise NetlistError("chain from %s: net %s feeds %d scan elements (%s) after %d flops"
                               % (start, net, len(found), names or "none", len(flops)))
        kind, instance, pin, inverted = found[0]
        if kind == "port":
            return {"end": pin, "flops": flops, "latches": latches, "inverted": inverted,
                    "length": len(flops) + block_length, "path": path}
        if kind == "flop":
            flops.append(instance)
            path.append(instance.name)
            net = instance.pins["Q"][0]
        elif kind == "latch":
            latches += 1
            net = instance.pins["Q"][0]
        else:
            chain = blocks[instance.cell][pin]
            block_length += chain["length"]
            inverted ^= chain["inverted"]
            path.append("%s/%s" % (instance.name, pin))
            net = design.net_of(instance, chain["end"])
    raise NetlistError("chain from %s does not end" % start)


def trace_all(design, blocks, label):
    """Trace every chain of a design, one per scan input bit."""
    module = design.module
    port = next((name for name in module.ports if name.lower() == SCAN_IN), None)
    if port is None:
        raise NetlistError("%s has no %s port" % (module.name, SCAN_IN))
    chains = {}
    for net in reversed(expand(port, module.ranges)):
        chain = trace_chain(design, net, blocks)
        if chain["end"].split("[")[1] != net.split("[")[1]:
            raise NetlistError("%s chain %s ends on %s" % (label, net, chain["end"]))
        chains[net] = chain
        log("  %s: %s to %s, %d flops here, %d latches, length %d%s"
            % (label, net, chain["end"], len(chain["flops"]), chain["latches"], chain["length"],
               ", inverted" if chain["inverted"] else ""))
    scan_flops = [instance for instance in module.instances
                  if classify(instance.cell, design.pin_info(instance.cell)) == "flop"]
    chained = set(flop.name for chain in chains.values() for flop in chain["flops"])

    # Leave out the spare flops whose inputs are all tied, and fail on any other flop outside a chain
    spares = []
    loose = []
    for instance in scan_flops:
        if instance.name in chained:
            continue
        untied = design.untied_inputs(instance)
        if instance.name.startswith(SPARE_PREFIX) and not untied:
            spares.append(instance.name)
        elif instance.name.startswith(SPARE_PREFIX):
            loose.append("%s (%s not tied)" % (instance.name, ", ".join(untied)))
        else:
            loose.append(instance.name)
    log("scan-shift: %s left out %d tied spare scan flops" % (label, len(spares)))
    for name in sorted(spares):
        log("  left out %s" % name)
    if loose:
        raise NetlistError("%s: %d scan flops, %d of them in chains, %d tied spares left out, %d outside a chain: %s%s"
                           % (label, len(scan_flops), len(chained), len(spares), len(loose),
                              ", ".join(loose[:6]), ", ..." if len(loose) > 6 else ""))
    return chains


def write_models(work, cells):
    """Write cell models from the kit's Liberty, the SRAMs as empty boxes."""
    models = os.path.join(work, "liberty_cells.v")
    boxes = os.path.join(work, "sram_boxes.v")
    libraries = [STDCELL_LIB, IO_LIB]
    srams = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    for path in libraries:
        if not os.path.exists(path):
            raise NetlistError("no Liberty %s" % path)
    script = ["read_liberty -ignore_miss_func -ignore_redef %s" % path for path in libraries]
    script += ["write_verilog -noattr %s" % models, "design -reset"]
    for sram in srams:
        path = os.path.join(SRAM_LIB_DIR, sram + "_typ_1p20V_25C.lib")
        if not os.path.exists(path):
            raise NetlistError("no Liberty for %s" % sram)
        script.append("read_liberty -lib %s" % path)
    script.append("write_verilog -noattr -blackboxes %s" % boxes)
    command = ["yosys", "-q", "-p", "; ".join(script)]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(models) or not os.path.exists(boxes):
        raise NetlistError("yosys failed: %s" % (result.stderr or result.stdout)[-2000:])
    return [models, boxes]


def write_testbench(path, top, design, clocks, lengths, inverted, fault_swap):
    module = design.module
    connections = []
    for port in module.ports:
        lower = port.lower()
        direction = module.direction[port]
        if port in clocks:
            value = "clock"
        elif lower in HIGH_PORTS:
            value = "1'b1"
        elif lower == SCAN_IN:
            value = "scan_in"
        elif lower == SCAN_OUT:
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    count = len(lengths)
    cycles = max(lengths) + EXTRA_CYCLES
    text = """`timescale 1ns/1ps
// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERTED [CHAINS] = '{%(inverted)s};

  bit clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  bit expected [CHAINS][CYCLES];
  int compared [CHAINS] = '{default: 0};
  int mismatches [CHAINS] = '{default: 0};

  %(top)s dut (
%(connections)s
  );

  always #%(half)d clock = ~clock;

  initial begin
    bit [31:0] state;
    int swap_at;

    // Fill each chain's pattern from its own xorshift generator
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
        expected[chain][cycle] = state[0] ^ INVERTED[chain];
      end
    end

    // Swap two unequal expected bits of chain 0 when a fault is planted
    if (%(fault_swap)d) begin
      swap_at = 0;
      while (expected[0][swap_at] == expected[0][swap_at + 1]) swap_at++;
      expected[0][swap_at] = ~expected[0][swap_at];
      expected[0][swap_at + 1] = ~expected[0][swap_at + 1];
      $display("fault: expected bits %%0d and %%0d of chain 0 swapped", swap_at, swap_at + 1);
    end

    // Shift, and compare each output with the bit that went in exactly LENGTH cycles before
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[chain][cycle - LENGTH[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("mismatch: chain %%0d cycle %%0d out %%b expected %%b",
                       chain, cycle, scan_out[chain], expected[chain][cycle - LENGTH[chain]]);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle %% 1000 == 0) $display("cycle %%0d of %%0d", cycle, CYCLES);
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("result: chain %%0d length %%0d compared %%0d mismatches %%0d",
               chain, LENGTH[chain], compared[chain], mismatches[chain]);
    end
    $finish;
  end

endmodule
""" % {"count": count, "cycles": cycles, "top": top, "half": SHIFT_PERIOD_NS // 2,
       "lengths": ", ".join(str(length) for length in lengths),
       "inverted": ", ".join("1'b%d" % bit for bit in inverted),
       "connections": ",\n".join(connections), "fault_swap": 1 if fault_swap else 0}
    with open(path, "w") as stream:
        stream.write(text)
    return cycles


def break_scan_input(text, module, instance_name, path):
    """Write a copy of a netlist with one flop's SCD tied low."""
    start, end = module.span[instance_name]
    statement = text[start:end]
    broken, count = re.subn(r"\.SCD\s*\([^)]*\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise NetlistError("no SCD pin on %s" % instance_name)
    with open(path, "w") as stream:
        stream.write(text[:start] + broken + text[end:])


def untie_spare(text, module, path):
    """Write a copy of a netlist in which one spare scan flop's D takes a functional flop's output."""
    flops = [instance for instance in module.instances if "SCD" in instance.pins and "D" in instance.pins]
    spares = sorted(instance.name for instance in flops if instance.name.startswith(SPARE_PREFIX))
    donors = [instance.name for instance in flops if not instance.name.startswith(SPARE_PREFIX)
              and "Q" in instance.pins]
    if not spares or not donors:
        raise NetlistError("no spare scan flop to untie in %s" % module.name)
    start, end = module.span[donors[0]]
    output = re.search(r"\.Q\s*\(([^)]*)\)", text[start:end])
    if output is None:
        raise NetlistError("no Q pin on %s" % donors[0])
    start, end = module.span[spares[0]]
    statement = text[start:end]
    untied, count = re.subn(r"\.D\s*\([^)]*\)", lambda match: ".D(%s)" % output.group(1), statement)
    if count != 1:
        raise NetlistError("no D pin on %s" % spares[0])
    with open(path, "w") as stream:
        stream.write(text[:start] + untied + text[end:])
    return spares[0], output.group(1).strip()


def run(command, cwd, label, timeout):
    log("  %s" % " ".join(command[:6] + (["..."] if len(command) > 6 else [])))
    started = time.time()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError("%s timed out after %d s" % (label, timeout))
    with open(os.path.join(cwd, label + ".log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise NetlistError("%s failed (exit %d): %s" % (label, result.returncode,
                                                         (result.stderr or result.stdout)[-3000:]))
    log("  %s took %.0f s" % (label, time.time() - started))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", default=None, help="netlist of the hardened partition, for a chip")
    parser.add_argument("--work", required=True, help="folder for models, testbench and build")
    parser.add_argument("--clocks", nargs="+", required=True, help="ports that get the shift clock")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", choices=["none", "swap", "scd", "spare"], default="none",
                        help="plant a fault: swap two expected bits, tie one SCD low, or connect one spare scan "
                        "flop's D to a functional net, each in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each of build and run")
    parser.add_argument("--lengths", type=int, nargs="+", default=None,
                        help="expected length of each chain, in scan input order")
    parser.add_argument("--length-range", type=int, nargs=2, default=None, metavar=("SHORTEST", "LONGEST"),
                        help="range that every chain's length must lie in")
    parser.add_argument("--max-spread", type=float, default=None,
                        help="largest difference between chains, in percent of the longest")
    arguments = parser.parse_args()
    label = "scan-shift %s" % arguments.block
    try:
        lengths = shift(arguments)
    except Exception as error:
        log("error: %s" % error)
        log("%s: FAIL" % label)
        return 1
    if lengths is None:
        return 1
    return 0


def shift(arguments):
    label = "scan-shift %s" % arguments.block
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    netlists = [os.path.abspath(path) for path in [arguments.netlist] + ([arguments.partition] if arguments.partition else [])]
    for path in netlists:
        if not os.path.isfile(path):
            raise NetlistError("no netlist %s" % path)

    # Read the netlists
    log("== reading %s" % ", ".join(netlists))
    modules = {}
    texts = {}
    for path in netlists:
        found, text = parse_verilog(path)
        for name in found:
            texts[name] = (path, text)
        modules.update(found)
    if arguments.block not in modules:
        raise NetlistError("no module %s in %s" % (arguments.block, arguments.netlist))

    # Untie a spare scan flop in a copy of the netlist
    # The copy replaces the netlist before the chains are traced, so the run must stop at that flop.
    if arguments.fault == "spare":
        path, text = texts[arguments.block]
        copy = os.path.join(arguments.work, "fault_" + os.path.basename(path))
        victim, net = untie_spare(text, modules[arguments.block], copy)
        log("fault: D of %s connected to %s in %s" % (victim, net, copy))
        found, text = parse_verilog(copy)
        for name in found:
            texts[name] = (copy, text)
        modules.update(found)
        netlists[0] = copy

    cells = set()
    for module in modules.values():
        cells.update(instance.cell for instance in module.instances)
    cells -= set(modules)

    # Write the cell models
    log("== cell models from the kit's Liberty")
    models = write_models(arguments.work, cells) + [os.path.join(HERE, "cells.v")]
    ports = read_model_ports(models)
    for module in modules.values():
        ports[module.name] = {name: (module.direction[name], module.ranges.get(name))
                              for name in module.ports}
    empty = os.path.join(arguments.work, "empty_cells.v")
    with open(empty, "w") as stream:
        for cell in sorted(cells - set(ports)):
            used = [instance for module in modules.values() for instance in module.instances
                    if instance.cell == cell]
            if any(instance.pins for instance in used):
                raise NetlistError("no model for %s, which has connections" % cell)
            stream.write("module %s;\nendmodule\n" % cell)
            ports[cell] = {}
    models.append(empty)

    def pin_info(cell):
        if cell not in ports:
            raise NetlistError("no model for %s" % cell)
        return ports[cell]

    # Trace the chains, partition first
    log("== tracing the chains")
    blocks = {}
    for name, module in modules.items():
        if name != arguments.block:
            blocks[name] = {}
            design = Design(module, pin_info)
            for net, chain in trace_all(design, {}, name).items():
                blocks[name][net] = chain
    top = Design(modules[arguments.block], pin_info)
    chains = trace_all(top, blocks, arguments.block)
    order = [expand(port, top.module.ranges) for port in top.module.ports if port.lower() == SCAN_IN][0]
    order = list(reversed(order))
    lengths = [chains[net]["length"] for net in order]
    inverted = [1 if chains[net]["inverted"] else 0 for net in order]

    # Hold the chain lengths before simulating
    if arguments.lengths is not None:
        log("  expected lengths %s" % " ".join(str(value) for value in arguments.lengths))
        if lengths != arguments.lengths:
            raise NetlistError("chain lengths %s, expected %s"
                               % (" ".join(str(value) for value in lengths),
                                  " ".join(str(value) for value in arguments.lengths)))
    if arguments.length_range is not None:
        shortest, longest = arguments.length_range
        log("  expected lengths from %d to %d" % (shortest, longest))
        outside = [value for value in lengths if not shortest <= value <= longest]
        if outside:
            raise NetlistError("chain lengths %s outside %d to %d"
                               % (" ".join(str(value) for value in outside), shortest, longest))
    if arguments.max_spread is not None:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        log("  chains differ by %.2f%% of the longest, at most %.2f%% allowed" % (spread, arguments.max_spread))
        if spread > arguments.max_spread:
            raise NetlistError("chains of %d to %d differ by %.2f%%" % (min(lengths), max(lengths), spread))

    # Plant a broken scan input in a copy of the netlist
    simulated = list(netlists)
    if arguments.fault == "scd":
        first = chains[order[0]]
        victim = first["flops"][len(first["flops"]) // 2]
        path, text = texts[arguments.block]
        copy = os.path.join(arguments.work, "fault_" + os.path.basename(path))
        break_scan_input(text, modules[arguments.block], victim.name, copy)
        simulated[0] = copy
        log("fault: SCD of %s tied low in %s" % (victim.name, copy))

    # Build the simulation
    log("== building the simulation with Verilator")
    testbench = os.path.join(arguments.work, "scan_shift_tb.sv")
    missing = [port for port in arguments.clocks if port not in top.module.ports]
    if missing:
        raise NetlistError("no clock port %s on %s" % (" ".join(missing), arguments.block))
    cycles = write_testbench(testbench, arguments.block, top, arguments.clocks, lengths, inverted,
                             arguments.fault == "swap")
    build = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "-O3", "-CFLAGS", "-O1",
               "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-Mdir", build, testbench] + simulated + models
    run(command, arguments.work, "verilator", arguments.timeout)

    # Shift every chain at once
    log("== shifting %d cycles at %d ns on %d chains" % (cycles, SHIFT_PERIOD_NS, len(lengths)))
    output = run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+17"],
                 arguments.work, "simulation", arguments.timeout)
    results = {}
    for line in output.splitlines():
        if line.startswith(("mismatch:", "fault:", "cycle ")):
            log("  " + line)
        match = re.match(r"result: chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    failed = []
    for index in range(len(lengths)):
        if index not in results:
            failed.append("chain %d has no result" % index)
            continue
        length, compared, mismatches = results[index]
        log("  chain %d (%s): length %d, %d bits compared, %d mismatches"
            % (index, order[index], length, compared, mismatches))
        if compared == 0 or mismatches:
            failed.append("chain %d" % index)
    summary = "%d chains, lengths %s" % (len(lengths), " ".join(str(value) for value in lengths))
    if failed:
        log("%s: FAIL (%s; %s)" % (label, ", ".join(failed), summary))
        return None
    log("%s: PASS (%s)" % (label, summary))
    return lengths


if __name__ == "__main__":
    sys.exit(main())
