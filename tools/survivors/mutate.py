#!/usr/bin/env python3
"""Write a changed copy of an RTL module for the survivor proofs.

The RTL is only read; the copy gets a new module name and is written to the given path.

Frame sequencer (copy named frame_sequencer_changed):
m99        the change of mutant 99 of the chip's control draw: errors_ready_q ignores sync_reset, so that
           in a sync_reset cycle it takes the value of the functional branch
planted99  a change that the ports do show: begin_frame no longer clears errors_ready_q
m94        the change of mutant 94: multiply_start_q ignores sync_reset, so that in a sync_reset cycle it
           takes the value of the functional branch (1 after an engine_done in FORWARD without a new frame)

Bin multiplier (copy named by --name):
gated      the RTL unchanged but for its clock gate: each block clocked by gated_clk is clocked by clk and
           loads only when the new input gate_open is high. This is what the clock gate cell does on a
           single clock: it passes an edge when its enable was high in the cycle before the edge
planted94  as gated, and start also wins over sync_reset in the pass control (active_q, item_q), a change
           that the ports do show

Ring node (copy named ring_node_changed):
m90        the change of mutant 90: core_toggle_q is never reset; it takes the synchronizer's output on
           every core edge, in reset too
planted90  as m90, and the core side copies the shadow on every edge with the synchronized toggle high in
           place of every change of it, a change that the ports do show

Chip configuration (copy named chip_config_changed):
config     the RTL unchanged but for the ring node it instantiates, ring_node_changed
"""
import argparse
import re
import sys

SYNC_RESET_CLEAR = "    end else if (sync_reset) begin\n"
FUNCTIONAL_ERRORS_READY = (
    "      if (errors_done) begin\n"
    "        errors_ready_q <= 1'b1;\n"
    "      end\n"
    "      if (begin_frame) begin\n"
    "        errors_ready_q <= 1'b0;\n"
    "      end else if ((state_q == WAIT_ERRORS) && errors_in) begin\n"
    "        errors_ready_q <= 1'b0;\n"
    "      end\n"
)
FUNCTIONAL_MULTIPLY_START = (
    "      multiply_start_q <= ~begin_frame & (state_q == FORWARD) & engine_done;\n"
)
BEGIN_FRAME_CLEAR = "        errors_ready_q  <= 1'b0;\n"
GATED_PORT = "  input  logic             gated_clk,\n"
GATED_BLOCK = "  always_ff @(posedge gated_clk) begin\n"
PASS_CLEAR = (
    "    end else if (sync_reset) begin\n"
    "      active_q      <= 1'b0;\n"
    "      item_q        <= 8'd0;\n"
)


def fail(message):
    sys.exit("mutate: " + message)


def sequencer_reset_line(text, line):
    """Position of a line in the sync_reset branch of the sequencer's state register block."""
    start = text.find(SYNC_RESET_CLEAR, text.find("state_q          <= IDLE;"))
    at = text.find(line, start)
    if start < 0 or at < 0 or at > text.find("end else begin", start):
        fail("sync_reset line not found: " + line.strip())
    return at


def sequencer(text, change):
    if text.count("module frame_sequencer (") != 1:
        fail("no single module frame_sequencer")
    text = text.replace("module frame_sequencer (", "module frame_sequencer_changed (")
    if change == "m99":
        line = "      errors_ready_q   <= 1'b0;\n"
        at = sequencer_reset_line(text, line)
        text = text[:at] + FUNCTIONAL_ERRORS_READY + text[at + len(line):]
    elif change == "m94":
        line = "      multiply_start_q <= 1'b0;\n"
        at = sequencer_reset_line(text, line)
        text = text[:at] + FUNCTIONAL_MULTIPLY_START + text[at + len(line):]
    else:
        if text.count(BEGIN_FRAME_CLEAR) != 1:
            fail("begin_frame clear of errors_ready_q not found")
        text = text.replace(BEGIN_FRAME_CLEAR, "")
    return text


def multiplier(text, change, name):
    if len(re.findall(r"^module bin_multiplier #\(", text, re.M)) != 1:
        fail("no single module bin_multiplier")
    text = text.replace("module bin_multiplier #(", "module " + name + " #(")
    if text.count(GATED_PORT) != 1:
        fail("gated_clk port not found")
    text = text.replace(GATED_PORT, "  input  logic             gate_open,\n")
    if text.count(GATED_BLOCK) < 1:
        fail("no block clocked by gated_clk")
    text = text.replace(GATED_BLOCK, "  always_ff @(posedge clk) if (gate_open) begin\n")
    if "gated_clk" in text:
        fail("gated_clk used outside the block headers")
    if change == "planted94":
        if text.count(PASS_CLEAR) != 1:
            fail("sync_reset clear of the pass control not found")
        text = text.replace(PASS_CLEAR, PASS_CLEAR.replace("(sync_reset)", "(sync_reset && !start)"))
    return text


RING_RESET = "      core_toggle_q   <= 1'b0;\n"
RING_TAKE = "      core_toggle_q   <= core_toggle;\n"
RING_STROBE = "  assign config_strobe = config_strobe_q;\n"
RING_COPY = "      if (core_toggle ^ core_toggle_q) begin\n"


def ring_node(text, change):
    if text.count("module ring_node #(") != 1:
        fail("no single module ring_node")
    text = text.replace("module ring_node #(", "module ring_node_changed #(")
    for line in (RING_RESET, RING_TAKE, RING_STROBE):
        if text.count(line) != 1:
            fail("line not found: " + line.strip())
    text = text.replace(RING_RESET, "").replace(RING_TAKE, "")
    text = text.replace(RING_STROBE, "  always_ff @(posedge core_clk) begin\n    core_toggle_q <= core_toggle;\n  end\n\n"
                        + RING_STROBE)
    if change == "planted90":
        if text.count(RING_COPY) != 1:
            fail("shadow copy condition not found")
        text = text.replace(RING_COPY, "      if (core_toggle) begin\n")
    return text


def chip_config(text):
    if text.count("module chip_config (") != 1 or text.count("  ring_node #(") != 1:
        fail("no single module chip_config with one ring_node")
    return text.replace("module chip_config (", "module chip_config_changed (").replace(
        "  ring_node #(", "  ring_node_changed #(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--change", choices=["m99", "planted99", "m94", "gated", "planted94", "m90", "planted90", "config"], required=True)
    parser.add_argument("--name", default="bin_multiplier_gated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.rtl).read()
    if args.change in ("m99", "planted99", "m94"):
        text = sequencer(text, args.change)
    elif args.change in ("m90", "planted90"):
        text = ring_node(text, args.change)
    elif args.change == "config":
        text = chip_config(text)
    else:
        text = multiplier(text, args.change, args.name)
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
