#!/usr/bin/env python3
"""Write a changed copy of the frame sequencer for the survivor proof.

m98      the change of mutant 98 of the chip's control draw: errors_ready_q ignores sync_reset, so that in
         a sync_reset cycle it takes the value of the functional branch
planted  a change that the ports do show: begin_frame no longer clears errors_ready_q

The copy is named frame_sequencer_changed and is written to the given path; the RTL is only read.
"""
import argparse
import re
import sys

SYNC_RESET_CLEAR = "    end else if (sync_reset) begin\n"
FUNCTIONAL_VALUE = (
    "      if (errors_done) begin\n"
    "        errors_ready_q <= 1'b1;\n"
    "      end\n"
    "      if (begin_frame) begin\n"
    "        errors_ready_q <= 1'b0;\n"
    "      end else if ((state_q == WAIT_ERRORS) && errors_in) begin\n"
    "        errors_ready_q <= 1'b0;\n"
    "      end\n"
)
BEGIN_FRAME_CLEAR = "        errors_ready_q  <= 1'b0;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--change", choices=["m98", "planted"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.rtl).read()
    if text.count("module frame_sequencer (") != 1:
        sys.exit("mutate: no single module frame_sequencer in " + args.rtl)
    text = text.replace("module frame_sequencer (", "module frame_sequencer_changed (")
    if args.change == "m98":
        # The second sync_reset branch of the file is the one of the state register block
        start = text.find(SYNC_RESET_CLEAR, text.find("state_q          <= IDLE;"))
        line = "      errors_ready_q   <= 1'b0;\n"
        at = text.find(line, start)
        if start < 0 or at < 0 or at > text.find("end else begin", start):
            sys.exit("mutate: sync_reset clear of errors_ready_q not found")
        text = text[:at] + FUNCTIONAL_VALUE + text[at + len(line):]
    else:
        if text.count(BEGIN_FRAME_CLEAR) != 1:
            sys.exit("mutate: begin_frame clear of errors_ready_q not found")
        text = text.replace(BEGIN_FRAME_CLEAR, "")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
