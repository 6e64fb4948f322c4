# Jarrah-FDE

Jarrah-FDE is a chip in IHP SG13G2 that equalizes four 12.5 Mbaud radio streams in the frequency domain
and cancels the cross-polarization interference of each carrier, between two dual-channel ADC front ends
and the modem FPGA. Its core runs at 137.5 MHz. One hardened partition, `fde_stream`, equalizes one
stream (256-point overlap-save blocks of 192 new samples, a radix-4 engine, FD-LMS taps) and is placed
four times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs, XPICs, output
lane and configuration ring.

![jarrah_chip after routing](runs/jarrah_chip_routed.png)

The routed chip of chip run 8, the layout with balanced scan chains (picture by `flow/lib/picture.tcl`). The
four partitions stand around the center band with the XPICs, the lane strips lie at the west and east edges,
and `tx_formatter` is spread along the north band.

**The chip is not signed off.** Its sign-off in chip run 8 ended SIGNOFF OPEN, which is not a pass.
28 checks passed, and two items stay open in `signoff/pending`, each with a reason that starts
with `tool:` because the `signoff` command cannot judge it: the control draw of mutants, whose survivors
its proofs, cut at 20 s of CPU, do not decide, and the top-layer limit, which counts the chip's bond pads
on TopMetal2 as signal wires above Metal5. Own checks stand in for both (`make check-survivor-proof`,
`make check-top-layer`). The partition `fde_stream` is signed off (SIGNOFF PASS in run 6, and with the
release bars of `signoff run --release`). Release 1.0 has not been made: no release run of a release
commit has been recorded yet.

## Targets and results

Each figure names the commit and run that gave it. Partition run 6 and chip run 7 are one `make signoff`
from a clean checkout of 0102ff8 with the balanced scan chains. Chip run 8 is chip run 7's routed layout
with one buffer and one diode added by the routed ECO stage of 64d9c86, judged again in full
([Closure pass with balanced scan chains](runs/closure_pass.rst)). Power and IR drop rest on the typical
corner and are estimates. The full table, the earlier runs and the open items in detail are kept in
[Results and run history](runs/history.rst).

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the release bars | 0102ff8, run 6 | met |
| partition outline | at most 2,214,100 um2 | 2,214,040 um2 (1,509.6 x 1,466.64 um) | 0102ff8, run 6 | met |
| chip sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, two `tool:` rows pending | 64d9c86, chip run 8 | open |
| block period per stream | at most 2,112 cycles | 2,112 | 0102ff8, run 6 | met |
| LMS deadline after block n | 4,400 cycles | 4,064 cycles | RTL schedule | met |
| echo-channel run | two echoes and leakage, 8 blocks of LMS, outputs and 256 bins read back | three echoes, 0.08 leakage, 16 blocks, every output and 1,024 bins equal to the model | 51e5782, bench run `echo` | met |
| chip setup slack, slow / typical / fast | at least 0 | +0.144 / +0.511 / +0.685 ns (-0.128 ns on 4 endpoints in chip run 7) | 64d9c86, chip run 8 | met |
| chip hold slack, func and shift | at least 0 | +0.052 (func, fast; shift +0.053) ns | 64d9c86, chip run 8 | met |
| partition setup / hold slack | at least 0 | +0.058 / +0.095 ns | 0102ff8, run 6 | met |
| RX lanes A / B, slow | margins >= 0, spread 0.4 ns, insertion 2.5 ns | setup +3.087 / +3.220, hold +1.441 / +1.351, spread at most 0.021, insertion 2.083 / 2.174 ns | 64d9c86, chip run 8; own lane table | met |
| TX window, slow / fast | at least 0 | late launch margin +0.300 / +0.685, early +0.801 / +1.185 ns; TXCLK insertion from the divider 7.201 / 2.701 ns | 64d9c86, chip run 8; own lane table | met |
| core clock insertion, skew, slow | 6.0 ns, 0.8 ns | 5.027 ns, 0.542 ns | 64d9c86, chip run 8; own clock tree check | met |
| partition utilization | 52% | 51.68% | 0102ff8, run 6 | met |
| static IR drop, partition and chip together | 3% (1.0% and 2.0%) | VDD 0.854%, VSS 0.618% (estimate) | 0102ff8, run 6; 64d9c86, chip run 8 | met |
| power on the workload | reported | 39.68 mW partition, 220.46 mW chip (typical, estimate) | 0102ff8, run 6; 64d9c86, chip run 8 | estimate |
| chip DRC (main rules, density), LVS | clean | no marker (main rules and density), LVS 23 of 23 | 64d9c86, chip run 8 | met |
| antenna ratios, stricter deck | none over 200 | no marker at either level | 0102ff8, run 6; 64d9c86, chip run 8 | met |
| mutants caught, chip control draw | 14 of 20 | 13 of 20; 98, 94, 90 and 91 proved equivalent by the project | 64d9c86, chip run 8; c49893a, `make check-survivor-proof` | open, `tool:` row |
| top-level signal routing | Metal5 at most | no signal or clock wire or via above Metal5, the 56 ports above it on bond pads | 64d9c86, chip run 8, `make check-top-layer` | met by the own check; the tool's row is a `tool:` row |
| scan chains | balanced within 1% | partition 1,864 and 1,865, chip 2,218 to 2,219 shift cycles (3,590 before) | 0102ff8, run 6 and chip run 7 | met |
| scan shift simulation | every chain flushes | no mismatch on 8 chip chains (2,218 x6, 2,219 x2) and 2 partition chains (1,864, 1,865) | 64d9c86, chip run 8 | met |
| four-state simulation | no unknown control after reset | none in 5,503 samples | 64d9c86, `make xcheck` | met |
| CI | about 20 minutes | 14.6 minutes on an idle machine, `ci: 6 passed, 0 failed` (23.8 minutes for 0102ff8 on 6 cores beside the closure pass) | 83334a3, `.ci/run` from a clean checkout, HOME unset | met |
| die | about 4.1 by 3.4 mm planned | 4,140 x 3,858.76 um | 0102ff8, chip run 7 | planned size corrected |

## Closed and open

Every timing, clock, lane, power grid, IR drop, DRC, LVS and antenna target is met at both levels, and every own check passes on partition run 6 and chip run 8.
These stay open:

- The chip's two pending items above, each a `tool:` row with an own check standing in. The project's own
  proofs show four of the seven surviving control mutants equivalent to the design; directed trials showed
  no difference for 92, 93 and 100.
- Chip run 8 is chip run 7's layout with a routed ECO, judged in a copy of the closure pass's build, not one
  `make signoff` from a clean checkout. The release run of the release commit is still to be made.
- The DRC deck's extra rules were not run on the chip.
- Power and IR drop rest on the typical corner, on the echo-free workload.
- Ring updates closer than 5 core clock edges are merged. The Jarrah-FDE interface specification, section
  Protocol, states the spacing that the host must keep.

## Tools

The project needs the machine's `signoff` command (the sign-off, where only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with NumPy.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the CI test command, which checks the tools and runs `make ci` |
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the chip, the equivalence proofs of surviving mutants, the partition through global placement with the early sign-off of both levels and its constraint checks, and the partition floorplan and scan check (run once more with each of two planted faults, which must fail) |
| `make place-fde_stream`, `make place-jarrah_chip` | a level through global placement |
| `make views` | the partition's abstract views, one corner per session |
| `make lane-table` | the lane table at both corners from the current build, written to `tools/lane_table.rst` with the run that `LANE_RUN` names; it fails as the own check does |
| `make signoff` | every level to GDS, `signoff run` on the partition and then the chip, and the project's own checks (`make own-checks`), in about three hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, and the hand-off manifest in `runs/` |

`.ci/run` took 14.6 minutes from a clean checkout of 83334a3 on an otherwise idle machine, and 23.8 minutes for 0102ff8 on 6 cores beside the closure pass. The flow runs on eight threads at every
stage, because placement and routing repeat exactly only at a fixed thread count. `build/` holds all
results. Make it a link to a folder outside the checkout if you want results to survive a fresh checkout.
A stage is redone when the content of one of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `fde_stream/` (partition), `chip/` (chip level), `common/` (wrappers) |
| `tb/` | the self-checking chip testbench |
| `model/` | the bit-exact reference model (Python with NumPy) and the vector generator |
| `tests/cases/` | vectors generated by `python3 -m model.gen_cases` |
| `constraints/` | SDC by block and mode (`func`, `shift`) |
| `flow/` | the Tcl library (`lib/`, with the routed ECO stage `eco.tcl`) and the setup, floorplan, scan, power and clock scripts per block, with each block's list of ECO diodes and buffers (`eco.txt`) |
| `signoff/` | sign-off configurations, with the specification's limits in the `*.limits.toml` files |
| `doc/` | specification, interface specification, integration notes, hand-off views and design review (reStructuredText) |
| `runs/` | run table, run records, results and run history, and layout pictures |
| `tools/` | the project's own checks (floorplan and scan targets, flat timing, clock tree, lane table, partition budget and IR split, signal layers of the chip, scan shift and four-state simulations, stricter antenna deck, equivalence proofs of mutants 98, 94, 90 and 91) and the hand-off scripts |
