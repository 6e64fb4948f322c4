#!/usr/bin/env python3
"""Copy the chip RTL for the four-state simulation."""

import argparse
import json
import os
import sys

# Icarus rejects an enum assigned from a conditional of its own constants, so the copy adds the cast.
# It cannot parse the implications of the partition's status assertions either, so the copy leaves those
# two out; they drive nothing.
STATUS_ASSERTIONS = """  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(sync_reset_q) |-> ($countones(block_count ^ $past(block_count)) <= 1));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    ($past(command_busy) && !command_busy) |-> ({tap_read_im, tap_read_re} == $past({tap_read_im, tap_read_re})));
"""
ICARUS_EDITS = [
    ("rtl/fde_stream/frame_sequencer.sv",
     "state_q        <= update_due_q ? WAIT_ERRORS : IDLE;",
     "state_q        <= state_t'(update_due_q ? WAIT_ERRORS : IDLE);"),
    ("rtl/fde_stream/fde_stream.sv", STATUS_ASSERTIONS, ""),
]

# Planted faults: each leaves one control register without its reset
FAULTS = {
    "tap_busy": ("rtl/fde_stream/tap_access.sv",
                 "    if (!rst_n) begin\n      busy_q        <= 1'b0;\n",
                 "    if (!rst_n) begin\n"),
    "tx_divider": ("rtl/chip/clock_ctrl.sv",
                   "      tx_div_q <= 1'b0;\n",
                   ""),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", default="none")
    args = parser.parse_args()

    if args.fault != "none" and args.fault not in FAULTS:
        print(f"xcheck: FAIL (unknown fault {args.fault}, known: {', '.join(sorted(FAULTS))})")
        return 1

    with open(os.path.join(args.root, "design.json")) as handle:
        design = json.load(handle)

    edits = list(ICARUS_EDITS)
    if args.fault != "none":
        edits.append(FAULTS[args.fault])
        print(f"xcheck: planting fault {args.fault} in {FAULTS[args.fault][0]}")

    # Copy each file, applying the edits that name it
    copies = []
    used = set()
    for name in design["files"]:
        with open(os.path.join(args.root, name)) as handle:
            text = handle.read()
        for index, (file_name, old, new) in enumerate(edits):
            if file_name != name:
                continue
            if text.count(old) != 1:
                print(f"xcheck: FAIL (edit {index} matches {text.count(old)} times in {name}, not once)")
                return 1
            text = text.replace(old, new)
            used.add(index)
        copy = os.path.join(args.work, "rtl", name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)

    missing = [edits[index][0] for index in range(len(edits)) if index not in used]
    if missing:
        print(f"xcheck: FAIL (edits name files outside design.json: {', '.join(missing)})")
        return 1

    with open(os.path.join(args.work, "rtl.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"xcheck: copied {len(copies)} RTL files with {len(edits)} edits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
