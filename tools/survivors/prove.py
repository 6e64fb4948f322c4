#!/usr/bin/env python3
"""Prove or refute a miter of an RTL module and its changed copy.

Yosys reads the RTL modules (read_slang, without their assertions) and the miter (read_verilog -formal) and writes the miter as an
AIGER model with one output (the negated assertion). In a --multiclock miter every clock is a free signal
at each step of the proof's global clock (clk2fflogic); otherwise every flop steps on one clock. Every
register without a reset starts at 0 and every undefined value (an index out of range) is a free input.
ABC's dprove decides whether that output can ever be 1, after a signal correspondence pass (&scorr) that
merges the registers that are equal in both copies; its first bounded search runs 40 frames deep.

Prints one line 'verdict: EQUIVALENT', 'verdict: DIFFERENT (frame N)' or 'verdict: UNDECIDED (reason)'
and exits 0 for the first, 1 for the second and 2 for the third, or for any error on the way.
"""
import argparse
import os
import re
import subprocess
import sys


def undecided(reason):
    print("verdict: UNDECIDED (" + reason + ")")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", required=True, help="miter module")
    parser.add_argument("--miter", required=True, help="miter source")
    parser.add_argument("--rtl", action="append", default=[],
                        help="MODULE=FILE[,FILE...], read with read_slang; repeat for each module")
    parser.add_argument("--param", action="append", default=[],
                        help="NAME=VALUE, a parameter of the RTL modules (read_slang -G)")
    parser.add_argument("--miter-param", action="append", default=[],
                        help="NAME=VALUE, a parameter of the miter (chparam)")
    parser.add_argument("--drop-rtl-assertions", action="store_true",
                        help="remove the RTL's own assertions, so that the miter's is the only one")
    parser.add_argument("--multiclock", action="store_true",
                        help="clocks are signals of the miter, stepped by its global clock")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines = []
    for item in args.rtl:
        module, paths = item.split("=", 1)
        params = " ".join("-G " + p for p in args.param)
        lines.append("read_slang --ignore-assertions %s --top %s %s" % (params, module, " ".join(paths.split(","))))
    if args.drop_rtl_assertions:
        lines.append("chformal -remove")
    lines.append("read_verilog -formal -sv " + args.miter)
    for item in args.miter_param:
        name, value = item.split("=", 1)
        lines.append("chparam -set %s %s %s" % (name, value, args.top))
    lines += [
        "prep -top " + args.top,
        "memory_map",
        "clk2fflogic" if args.multiclock else "async2sync",
        "flatten",
        "opt_clean",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "opt -fast",
        "techmap",
        "opt -fast",
        "setundef -anyseq",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "select -assert-count 1 t:$assert",
        "select -assert-none t:$assume",
        "stat",
        "write_aiger -zinit model.aig",
    ]
    script = os.path.join(args.out, "model.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "yosys.log"), "w") as log:
        try:
            run = subprocess.run(["yosys", "-q", "-l", "yosys_full.log", "-s", "model.ys"], cwd=args.out,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            undecided("yosys not found")
        except subprocess.TimeoutExpired:
            undecided("yosys timed out")
    if run.returncode != 0 or not os.path.exists(os.path.join(args.out, "model.aig")):
        undecided("yosys failed, see " + os.path.join(args.out, "yosys_full.log"))

    command = "read_aiger model.aig; print_stats; &get; &scorr; &put; print_stats; dprove -v -A 40"
    try:
        run = subprocess.run(["yosys-abc", "-c", command], cwd=args.out, capture_output=True, text=True,
                             timeout=args.timeout)
    except FileNotFoundError:
        undecided("yosys-abc not found")
    except subprocess.TimeoutExpired:
        undecided("dprove timed out after %d s" % args.timeout)
    text = run.stdout + run.stderr
    with open(os.path.join(args.out, "abc.log"), "w") as log:
        log.write(text)
    stats = re.findall(r"i/o =\s*(\d+)/\s*(\d+)", text)
    if not stats or any(outputs != "1" for _, outputs in stats):
        undecided("the model does not have exactly one output")
    if re.search(r"^Networks are equivalent\.", text, re.M | re.I):
        print("verdict: EQUIVALENT")
        sys.exit(0)
    if re.search(r"^Networks are not equivalent\.", text, re.M | re.I):
        frame = re.search(r"was asserted in frame (\d+)", text)
        print("verdict: DIFFERENT (frame %s)" % (frame.group(1) if frame else "not given"))
        sys.exit(1)
    undecided("dprove gave no verdict, see " + os.path.join(args.out, "abc.log"))


if __name__ == "__main__":
    main()
