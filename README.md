# Jarrah-FDE

Jarrah-FDE is a chip in IHP SG13G2 that equalizes four 12.5 Mbaud radio streams in the frequency domain
and cancels the cross-polarization interference of each carrier, between two dual-channel ADC front ends
and the modem FPGA. Its core runs at 137.5 MHz. One hardened partition, `fde_stream`, equalizes one
stream (256-point overlap-save blocks of 192 new samples, a radix-4 engine, FD-LMS taps) and is placed
four times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs, XPICs, output
lane and configuration ring.

![jarrah_chip after routing](runs/jarrah_chip_routed.png)

The routed chip of chip run 6, which is chip run 5's layout of 0920ce5 with two antenna diodes (picture
by `flow/lib/picture.tcl`). The four partitions stand around the center band with the XPICs, the lane
strips lie at the west and east edges, and `tx_formatter` is spread along the north band.

**The chip is not signed off.** Its sign-off in the release run of d089ca9 ended SIGNOFF OPEN, which is
not a pass. 29 checks passed, and two items stay open in `signoff/pending` because the `signoff` command
cannot judge them: the control draw of mutants, whose survivors its proofs do not decide, and the
top-layer limit, which counts the chip's bond pads on TopMetal2 as signal wires above Metal5. The
partition `fde_stream` is signed off (SIGNOFF PASS).

## Targets and results

Each figure names the commit and run that gave it. Run 5 and chip run 6 are the latest layouts, run 4's and
chip run 5's layouts with antenna diodes added by the routed ECO stage and judged again in full. Power and
IR drop rest on the typical corner and are estimates. The full table, the earlier runs and the open items
in detail are kept in [Results and run history](runs/history.rst).

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (29 in the release run) | 8d2b87a, run 5; d089ca9, release run | met |
| chip sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, two pending | d089ca9, release run | open |
| rebuild from a clean checkout | `make signoff` | both final databases equal to run 5's and chip run 6's, every own check passes | d089ca9, release run | met |
| block period per stream | at most 2,112 cycles | 2,112 | 29ea09f, run 4; 0920ce5, chip run 5 | met |
| LMS deadline after block n | 4,400 cycles | 4,064 cycles | RTL schedule | met |
| chip setup slack, slow / typical / fast | at least 0 | +0.157 / +0.513 / +0.684 ns | 0920ce5, chip run 5; 30dfdc4, chip run 6 | met |
| chip hold slack, func and shift | at least 0 | +0.123 ns | 0920ce5, chip run 5; 30dfdc4, chip run 6 | met |
| partition setup / hold slack | at least 0 | +0.280 / +0.041 ns | 8d2b87a, run 5 | met |
| RX lanes A / B, slow | margins >= 0, spread 0.4 ns, insertion 2.5 ns | setup +3.127 / +3.205, hold +1.400 / +1.288, spread 0.020, insertion 2.124 / 2.239 ns | 0920ce5, chip run 5; 30dfdc4, chip run 6; own lane table | met |
| TX window, slow / fast | at least 0 | setup +0.312 / +0.684, hold +0.792 / +1.187 ns | 0920ce5, chip run 5; own lane table | met |
| core clock insertion, skew, slow | 6.0 ns, 0.8 ns | 4.859 ns, 0.458 ns | 30dfdc4, chip run 6; own clock tree check | met |
| partition utilization | 52% | 51.65% | 29ea09f, run 4 | met |
| channel between partitions | at most 40 um | 37.80 um | 0920ce5, chip run 5; 30dfdc4, chip run 6 | met |
| static IR drop, partition and chip together | 3% (1.0% and 2.0%) | VDD 0.853%, VSS 0.554% (estimate) | 29ea09f, run 4 and 0920ce5, chip run 5; the same in run 5 and chip run 6 | met |
| power on the workload | reported | 39.71 mW partition, 220.9 mW chip (typical, estimate) | 8d2b87a, run 5; 30dfdc4, chip run 6 | estimate |
| chip DRC (main rules, density), LVS | clean | no marker, LVS 23 of 23 | 30dfdc4, chip run 6 | met |
| antenna ratios, stricter deck | none over 200 | no marker at either level | 30dfdc4, run 5 and chip run 6 | met |
| mutants caught, chip control draw | 14 of 20 | 13 of 20 | ab09b96 on the RTL of 0920ce5; d089ca9 | open |
| top-level signal routing | Metal5 at most | no signal wire above Metal5, 56 bond pads on TopMetal2 counted | 0920ce5, chip run 5; 30dfdc4, chip run 6 | open |
| scan shift simulation | every chain flushes | no mismatch on 8 chip and 2 partition chains | 30dfdc4, chip run 6; 8d2b87a, run 5 | met |
| four-state simulation | no unknown control after reset | none in 5,503 samples | c1ef025, `make xcheck` | met |
| die | about 4.1 by 3.4 mm planned | 4,140 x 3,858.76 um | 0920ce5, chip run 5; 30dfdc4, chip run 6 | planned size corrected |

## Closed and open

Every timing, clock, lane, power grid, IR drop, DRC, LVS and antenna target is met at both levels, and one
`make signoff` from a clean checkout rebuilds both levels and runs every check. These stay open:

- The chip's two pending items above. The project's own proofs (`make check-survivor-proof`) show four
  of the seven surviving control mutants equivalent to the design.
- The DRC deck's extra rules were not run on the chip.
- Power and IR drop rest on the typical corner, on the echo-free workload.
- The partition's scan chains are unbalanced, so the chip's longest chain has 3,590 shift cycles where
  about 2,220 would do.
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
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the chip, the equivalence proofs of surviving mutants, the partition through global placement with the early sign-off of both levels and its constraint checks, and the partition floorplan and scan check (run once more with a planted fault, which must fail) |
| `make place-fde_stream`, `make place-jarrah_chip` | a level through global placement |
| `make views` | the partition's abstract views, one corner per session |
| `make lane-table` | the lane table at both corners from the current build, written to `tools/lane_table.rst` with the run that `LANE_RUN` names; it fails as the own check does |
| `make signoff` | every level to GDS, `signoff run` on the partition and then the chip, and the project's own checks (`make own-checks`), in about three hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, and the hand-off manifest in `runs/` |

`.ci/run` took 12.3 minutes from a clean checkout of 9710dd0. The flow runs on eight threads at every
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
| `flow/` | the Tcl library (`lib/`, with the routed ECO stage `eco_diodes.tcl`) and the setup, floorplan, scan, power and clock scripts per block, with each block's list of gates that get an antenna diode (`eco_diodes.txt`) |
| `signoff/` | sign-off configurations, with the specification's limits in the `*.limits.toml` files |
| `doc/` | specification, interface specification, integration notes and design review (reStructuredText) |
| `runs/` | run table, run records, results and run history, and layout pictures |
| `tools/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, lane table, partition budget and IR split, scan shift and four-state simulations, stricter antenna deck, equivalence proofs of mutants 98, 94, 90 and 91 |
