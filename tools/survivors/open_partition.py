#!/usr/bin/env python3
"""Write copies of the partition with its SRAM macros cut out, for the partition-level survivor proofs.

bank_ram_open and tap_ram_open are the RTL wrappers without the macro instance: the signals that the
wrapper drives into the macro come out on the new port open_in, in the order of the macro's port list
(clocks, tie-offs and BIST pins left out), and the macro's read data comes in on open_dout. A miter that
gives both copies of the partition the same open_dout and compares what each writes into its macros sees
the same read data that two macros with the same contents would give.

fde_stream_open (and fde_stream_open_changed) is fde_stream with the new ports open_bank_in[4],
open_bank_dout[4], open_tap_in and open_tap_dout, and the wrappers replaced by the open ones. The changed
copy carries one of these changes:

none       no change
m91        the change of mutant 91 of the chip's control draw: sample_q_q loads when smp_valid is low
           (sample_i_q still loads when it is high)
planted91  a change that the ports do show: sample_q_q loads smp_i in place of smp_q

The RTL is only read.
"""
import argparse
import os
import re
import sys

BANK_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TAP_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SAMPLE_LOAD = (
    "    if (smp_valid) begin\n"
    "      sample_i_q <= smp_i;\n"
    "      sample_q_q <= smp_q;\n"
    "    end\n"
)


def fail(message):
    sys.exit("open_partition: " + message)


def width_of(text, expr):
    found = re.search(r"logic\s+\[(\d+):0\]\s+%s;" % re.escape(expr), text)
    if found:
        return int(found.group(1)) + 1
    if re.search(r"logic\s+%s;" % re.escape(expr), text):
        return 1
    found = re.match(r"\{\{(\d+)\{.*\}\}, \{(\d+)\{.*\}\}\}$", expr)
    if found:
        return int(found.group(1)) + int(found.group(2))
    fail("no width for " + expr)


def open_wrapper(path, module, macro):
    text = open(path).read()
    found = re.search(r"^  %s u_sram \(\n(.*?)^  \);\n" % macro, text, re.M | re.S)
    if not found:
        fail("no instance of %s in %s" % (macro, path))
    inputs = []
    read_data = None
    for line in found.group(1).splitlines():
        port = re.match(r"\s*\.(\w+)\s*\((.*?)\),?\s*$", line)
        if not port:
            fail("unread port line: " + line)
        name, expr = port.group(1), port.group(2).strip()
        if name.endswith("_CLK") or "BIST" in name or name.endswith("_DLY") or name == "B_DOUT":
            continue
        if name == "A_DOUT":
            read_data = expr
            continue
        if re.match(r"^[0-9']|^\{\d+\{1'b1\}\}$", expr):
            continue
        inputs.append(expr)
    if read_data is None:
        fail("no A_DOUT in " + path)
    width = sum(width_of(text, expr) for expr in inputs)
    data_width = width_of(text, read_data)
    body = "  assign open_in = {%s};\n  assign %s = open_dout;\n" % (", ".join(inputs), read_data)
    text = text[:found.start()] + body + text[found.end():]
    header = "module %s (\n" % module
    if text.count(header) != 1:
        fail("no single module " + module)
    text = text.replace(header, "module %s_open (\n  output logic [%d:0] open_in,\n  input  logic [%d:0] open_dout,\n"
                        % (module, width - 1, data_width - 1))
    return text, width, data_width


def open_partition(path, name, change, bank, tap):
    text = open(path).read()
    if text.count("module fde_stream #(") != 1:
        fail("no single module fde_stream")
    text = text.replace("module fde_stream #(", "module %s #(" % name)
    first_port = ") (\n  input  logic       core_clk,"
    if text.count(first_port) != 1:
        fail("port list of fde_stream not found")
    text = text.replace(first_port, ") (\n  output logic [3:0][%d:0] open_bank_in,\n  input  logic [3:0][%d:0] open_bank_dout,\n"
                        "  output logic [%d:0] open_tap_in,\n  input  logic [%d:0] open_tap_dout,\n  input  logic       core_clk,"
                        % (bank[0] - 1, bank[1] - 1, tap[0] - 1, tap[1] - 1))
    for number in range(4):
        instance = "  bank_ram u_bank%d (\n" % number
        if text.count(instance) != 1:
            fail("instance u_bank%d not found" % number)
        text = text.replace(instance, "  bank_ram_open u_bank%d (\n    .open_in     (open_bank_in[%d]),\n"
                            "    .open_dout   (open_bank_dout[%d]),\n" % (number, number, number))
    instance = "  tap_ram u_taps (\n"
    if text.count(instance) != 1:
        fail("instance u_taps not found")
    text = text.replace(instance, "  tap_ram_open u_taps (\n    .open_in     (open_tap_in),\n    .open_dout   (open_tap_dout),\n")
    if change != "none":
        if text.count(SAMPLE_LOAD) != 1:
            fail("sample register load not found")
        if change == "m91":
            load = ("    if (smp_valid) begin\n      sample_i_q <= smp_i;\n    end\n"
                    "    if (!smp_valid) begin\n      sample_q_q <= smp_q;\n    end\n")
        else:
            load = SAMPLE_LOAD.replace("sample_q_q <= smp_q;", "sample_q_q <= smp_i;")
        text = text.replace(SAMPLE_LOAD, load)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the folder rtl/fde_stream")
    parser.add_argument("--change", choices=["none", "m91", "planted91"], required=True)
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    bank_text, bank_width, bank_data = open_wrapper(os.path.join(args.rtl, "bank_ram.sv"), "bank_ram", BANK_MACRO)
    tap_text, tap_width, tap_data = open_wrapper(os.path.join(args.rtl, "tap_ram.sv"), "tap_ram", TAP_MACRO)
    if (bank_width, bank_data, tap_width, tap_data) != (117, 32, 59, 48):
        fail("macro inputs of %d and %d bits, read data of %d and %d bits: the miter expects 117, 32, 59 and 48"
             % (bank_width, tap_width, bank_data, tap_data))
    with open(os.path.join(args.out, "bank_ram_open.sv"), "w") as handle:
        handle.write(bank_text)
    with open(os.path.join(args.out, "tap_ram_open.sv"), "w") as handle:
        handle.write(tap_text)
    partition = os.path.join(args.rtl, "fde_stream.sv")
    with open(os.path.join(args.out, "fde_stream_open.sv"), "w") as handle:
        handle.write(open_partition(partition, "fde_stream_open", "none", (bank_width, bank_data), (tap_width, tap_data)))
    with open(os.path.join(args.out, "fde_stream_open_changed.sv"), "w") as handle:
        handle.write(open_partition(partition, "fde_stream_open_changed", args.change, (bank_width, bank_data),
                                    (tap_width, tap_data)))


if __name__ == "__main__":
    main()
