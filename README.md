# Jarrah-FDE

Jarrah-FDE equalizes four 12.5 Mbaud radio streams in the frequency domain and cancels the
cross-polarization interference of each carrier. It sits between two dual-channel ADC front ends and
the modem FPGA, in IHP SG13G2 at 137.5 MHz. One hardened partition, `fde_stream`, equalizes one stream
(256-point overlap-save blocks of 192 new samples, a radix-4 engine, FD-LMS taps) and is placed four
times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs, XPIC, output lane
and configuration ring.

![fde_stream after routing](runs/fde_stream_routed.png)

The routed partition (run 5: run 4's layout from a clean checkout of 29ea09f with one antenna diode;
picture by `flow/lib/picture.tcl`): banks along the north and south edges with their pins facing the band, the tap RAM at the band's
east end, the engine in dark green.

![jarrah_chip after routing](runs/jarrah_chip_routed.png)

The routed chip (chip run 6: chip run 5's layout of 0920ce5 with two antenna diodes; picture by
`flow/lib/picture.tcl`): the four
partitions around the center band with the XPICs, the lane strips at the west and east edges,
`tx_formatter` spread along the north band.

**The partition `fde_stream` is signed off; the chip ends SIGNOFF OPEN, with its two open items on the
pending list.** Partition run 5 (run 4's routed layout, from a clean checkout of 29ea09f, with one antenna
diode added by the routed ECO stage of 8d2b87a) is judged by a complete `signoff run --record` and ends
**SIGNOFF PASS** (28 checks). Chip run 6 (chip run 5's routed layout, rebuilt byte for byte on run 5's
views, with two antenna diodes by the ECO stage of 30dfdc4) passes 28 checks, among them slack at every
corner and mode (setup +0.157 ns at the slow corner, hold +0.123 ns), clocks, electrical, DRC (main rules
and density), LVS, IR, power, crossings, equivalence, the gate-level bench and `levels`. Open, in
`signoff/pending`: the control draw of mutants (13 of 20 caught, bar 14; the draw over all modules passes
at 26 of 30 since the bench of ab09b96) and `routing:top_layer`, a locked
limit that counts the bond pads on TopMetal2 and so misstates the requirement. SIGNOFF OPEN is not
signed off. The stricter antenna deck now finds no gate over the kit's ratio at either level, and every
own check passes on these layouts. One `make signoff` from a clean checkout of d089ca9 (the release run,
3 h 12 min on eight threads) rebuilt both final databases byte for byte equal to run 5's and chip run 6's,
judged the partition SIGNOFF PASS (29 checks) and the chip SIGNOFF OPEN (29 checks pass, only the two
pending items open), ran every own check (all pass) and ended by itself (runs/jarrah_chip_signoff.rst).
Of the seven survivors of the control draw, the project's own proofs show four (98, 94, 90, 91) equivalent
to the design; the tool's proofs decide none, since they stop at 20 s of CPU (runs/mutants.rst).

## Targets and results

Each figure names the commit of the tree that made it and its run. "Run 4" is the partition's run from a
clean checkout of 29ea09f, "chip run 5" the chip's from one of 0920ce5 on run 4's views; "run 5" and "chip
run 6" are those layouts with the antenna diodes of the routed ECO stage (8d2b87a, 30dfdc4), judged again
in full; earlier runs are in runs/README.rst. Where run 5 or chip run 6 repeats a figure of run 4 or chip
run 5 unchanged, the row names both. A later commit named beside a figure ran a single check on the layout named. Figures
from placement rest on ideal clocks and placement parasitics and are estimates, and power rests on the
typical corner and is an estimate.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 8d2b87a, run 5 (29ea09f, run 4, before the diode) | met |
| rebuild from committed files | `make signoff` from a clean checkout | both levels rebuilt through the ECO stage, final databases equal to run 5's and chip run 6's byte for byte (GDS but for time stamps); partition SIGNOFF PASS (29), chip SIGNOFF OPEN (29 pass, two pending); every own check passes; the target ends by itself, no stage started again | d089ca9, release run (df9b0f0 before the target was mended; 749080b for run 4 and chip run 5) | met |
| chip sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, mutants (control draw) and routing:top_layer open | d089ca9 and df9b0f0, release runs (chip run 6's layout); 28 pass in 30dfdc4, chip run 6 | open, both items in signoff/pending |
| block period per stream (bench_block_cycles) | at most 2,112 cycles | 2,112 | 29ea09f, run 4; 0920ce5, chip run 5; the same in run 5 and chip run 6 | met |
| bench runs on RTL, chip and partition configurations | all pass, twelve runs under 40 s | 18 of 18 items at the chip, 16 of 16 at the partition; about 19 s for the twelve runs with the fill cut | 0920ce5, chip run 5; 29ea09f, run 4; the same in run 5 and chip run 6; ab09b96 (`--only lock,design,bench,mutants`) | met |
| line and branch coverage | at least 90% | pass at both levels | 29ea09f, run 4; 0920ce5, chip run 5; the same in run 5 and chip run 6 | met |
| mutants caught, chip bench (all, control) | 26 of 30, 14 of 20 | 26 of 30, 13 of 20 (25 of 30 before the fill cut) | ab09b96, `signoff run --only lock,design,bench,mutants` on the RTL of 0920ce5; the same at d089ca9, run again and in its release run; runs/mutants.rst | all: met; control: open, in signoff/pending |
| mutants 98, 94, 90 and 91 of the control draw (own check standing in for the tool's proof) | equivalent at the ports of the modules they act on | all four proved (Yosys and ABC `dprove`, 4 min 42 s for the twelve proofs); each counterpart, four planted changes, 94 with one-cycle `sync_reset` pulses, 90 with the ring clock from its pad in test mode and 91 with free samples in place of the lane reader, shows a difference | c49893a on the RTL of 0920ce5, `make check-survivor-proof` (98 first in fda0d6c, 94 in 9795c80, 90 in 81aa60b) | met; the tool's item stays pending |
| mutants caught, partition | bars of the run | pass | 29ea09f, run 4; the same in 8d2b87a, run 5 | met |
| partition setup slack, slow | at least 0 | +0.280 ns (run 4 and run 5) | 8d2b87a, run 5 | met |
| partition hold slack, fast, func and shift | at least 0 | +0.041 ns (+0.039 ns in run 4, -0.0068 ns in run 3) | 8d2b87a, run 5 | met |
| partition core clock insertion | 2.2 ns planned | 1.58 to 2.07 ns from its port (slow view) | 29ea09f, run 4 views | met |
| partition utilization | 52% | 51.65% of 1,500 x 1,459 um (51.66% in run 5) (54.36% of the 365-row core in run 3) | 29ea09f, own partition budget check | met |
| partition IR drop, DRC, LVS, antennas, routing | clean, IR within 1.0% | all pass in run 5; with the DRC deck's extra rules (862 rules) no marker in a run of its own on run 4's GDS and again on run 5's | 8d2b87a, run 5; extra rules with the configuration of 749080b and of 523b2c8 | met |
| partition structure, electrical | clean | pass | 29ea09f, run 4; the same in 8d2b87a, run 5 | met |
| partition power (workload) | reported | 39.71 mW (run 4 and run 5) | 8d2b87a, run 5 | estimate, no glitches; run 3's 28.05 mW came from a mostly idle activity run (open items) |
| partition cells at first synthesis | 18,000 planned | 37,708 | 29ea09f, run 4 | planned size corrected |
| chip's own cells | 12,000 planned | 29,151 with 80 pads at the flow's synthesis (18,481 at the flattened trial synthesis of 855235b) | 0920ce5, chip run 5 | planned size corrected |
| F+M+I+C of a frame | within 990 cycles | 902 cycles | RTL schedule | met |
| LMS deadline (U(n) end after block n) | 4,400 cycles | 4,064 cycles | RTL schedule | met |
| four-state simulation from power-up | no unknown control after reset | 5,503 samples, no unknown control | c1ef025, `make xcheck` | met |
| chip detailed routing | no marker | no marker | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| chip setup slack, func, slow / typical / fast | at least 0 | +0.157 / +0.513 / +0.684 ns (-0.510 ns on 62 XPIC endpoints in chip run 3) | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| chip TX window, func, slow / fast | at least 0 | setup +0.312 / +0.684 ns, hold +0.792 / +1.187 ns (-0.139 ns setup in chip run 3) | 0920ce5, chip run 5; own lane table | met |
| chip hold, func and shift | at least 0 | +0.123 ns worst (shift, fast); -0.012 ns in chip run 4 | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| chip SCAN_EN to SCAN_OUT, shift | at least 0 | +1.158 ns (slow) | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| RX lanes: margins, spread, insertion | margins >= 0, spread 0.4 ns, insertion 2.5 ns | setup +3.127/+3.205, hold +1.400/+1.288, spread 0.020, insertion 2.124/2.239 ns (lanes A/B, slow) | 0920ce5, chip run 5 and 30dfdc4, chip run 6, own lane table | met |
| RX port registers against their mean arrival | 0.6 ns | within the limit on both lanes | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| port registers against the mean, mode shift | 1.2 ns | 0.718 ns (slow), 0.409 ns (typical), 0.238 ns (fast); 2.662 ns at the chip's ring segment in chip run 3 | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| chip core clock insertion, skew across the die | 6.0 ns, 0.8 ns | 4.859 ns, 0.458 ns (slow); 2.106 ns, 0.265 ns (fast); skew inside a partition 0.419 ns against the plan's 0.35 ns share (4.860, 0.459 and 0.422 ns in chip run 5) | 30dfdc4, chip run 6, own clock tree check | met; the share is reported, not judged |
| chip crossings, constrained, equiv, rtl, gatesim | pass | all pass | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| chip electrical | clean | pass at every corner and mode; fanout 8 at most (14 in chip run 3) | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| chip structure, parasitics, power, IR | pass | all pass; 220.9 mW on the workload (typical, estimate) with each partition at its run's 39.71 mW; IR drop 0.749% VDD, 0.437% VSS | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| chip DRC (main rules, density), LVS | clean | no marker in the main rules and density; LVS 23 of 23; 1,021 markers where bond pads meet their I/O cells are the kit's own, inside black boxes, and not counted | 0920ce5, chip run 5; 30dfdc4, chip run 6 (DRC 53 minutes) | met; extra rules not run |
| levels: the partition's own run on the same GDS | PASS | pass | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | met |
| antenna ratios, stricter deck (own check) | no gate over the kit's ratio of 200 | no marker at either level (3 gates at 200.70 to 202.48 in run 4 and chip run 5, each now with a diode) | 30dfdc4, run 5 and chip run 6, `check-antenna-strict` | met |
| chip signal ports on the bond pads' TopMetal2 | locked top_layer Metal5 | 56 pad nets | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | pending: the limit misstates the requirement |
| chip flat timing, both corners and modes | no negative slack | setup +0.157 ns (func, slow); hold +0.168 ns (slow), +0.049 ns (shift, fast; +0.047 ns in chip run 5) | 30dfdc4, chip run 6, own flat timing | met |
| chip scan shift simulation | every chain flushes | 8 chains (846, 846, 847, 847 and four of 3,590), no mismatch | 0920ce5, chip run 5 and 30dfdc4, chip run 6, `scan-shift` | met |
| partition scan shift simulation | every chain flushes | 2 chains (140, 3,589), no mismatch | 29ea09f, run 4; 8d2b87a, run 5, `scan-shift` | met |
| channel between partitions | at most 40 um | 37.80 um | 0920ce5, chip run 5 and 30dfdc4, chip run 6, own partition budget check | met |
| IR split, partition and chip | 1.0% and 2.0%, 3% together | VDD 0.103% + 0.749% = 0.853%, VSS 0.117% + 0.437% = 0.554% | 29ea09f, run 4 and 0920ce5, chip run 5; the same for run 5 and chip run 6 (30dfdc4); own IR split check | met |
| die | about 4.1 by 3.4 mm planned | 4,140 x 3,858.76 um | 0920ce5, chip run 5; the same in 30dfdc4, chip run 6 | planned size corrected with the partition's outline |

The partition came out at about twice the planned 18,000 cells. At one butterfly per cycle the engine
needs twelve 13 x 11 products, about 950 cells each, and the bin multiplier and update unit add eight
more. `FFT_WIDTH` is 11, the width nearest the plan, and the planned size is corrected to the measured
count. The chip's own logic is larger than planned for the same reason: each XPIC holds sixteen 12 x 8
products.

## Open items

- Mutants at the chip: the control draw catches 13 of 20 (bar 14), with the same survivors on the RTL
  of 0920ce5 as before (90 to 94, 98, 100). The draw over all modules passes at 26 of 30 since the bench
  of ab09b96, whose `ring_start` run cuts a fill sent while CORE_CLK stands after RST_N and catches
  mutant 24; 9, 20, 21 and 25 survive there. Each survivor was run in each of the twelve runs of the
  earlier bench with a trace of every pad output, and every trace matched the run without a mutant. The
  survivors were traced through the RTL and none was found to change a pad-level output under the
  interface's stimulus. The tool's proofs stop at 20 s of CPU each whatever the configuration's
  patience, although its overview says that patience multiplies every time-out, and none decides a
  survivor on the 240,000-cell miter; the pending row therefore starts with `tool:`. Run again on the
  RTL and bench of d089ca9, the tool gave the same limit and the same 13 of 20. The own check that
  stands in, `make check-survivor-proof`, proves mutant 98 equivalent at the ports of the frame
  sequencer, mutant 94 at the ports of the sequencer and the multiplier together, given that `srst`
  lasts at least 2 core cycles (it lasts 6 or more), mutant 90 at the ports of the chip's configuration
  segment with both clocks free, and mutant 91 at the ports and macro pins of the whole partition behind
  the chip's lane reader; each proof's counterpart finds a difference. The proofs start both copies from
  one state (registers without a reset at 0), not from every power-up state. For 92, 93 and 100 no proof
  of our own was kept: trials for 93 and 100 on the partition ran 50 minutes each without a verdict
  (runs/mutants.rst).
- The chip's 56 signal ports are its bond pads, on TopMetal2, and the locked `top_layer` of Metal5 counts
  them. The requirement routes top-level signals to Metal5, which holds: no signal wire runs above it.
  The item stands in `signoff/pending` as a limit that misstates the requirement.
- The DRC deck's extra rules were not run on the chip: on the partition alone they took 89 minutes
  (no marker, runs/fde_stream_route.rst), and the chip has about seven times its area. The sign-off
  configurations leave them out, as a release of over 10,000 cells does.
- The partition's ECO let the router rework 29 other nets, among them 22 clock-tree nets that carry the
  tree's non-default rule; its sign-off passes with them. The chip keeps its trunk's wires through the ECO
  (`ECO_KEEP_NDR_WIRES`), after a first version left 13 trunk nets open; an unused copy of the trunk's rule
  (`clock_double_eco`) stays in the chip's database: the Tcl interface of this OpenROAD build has no
  command that deletes a non-default rule (no `odb::dbTechNonDefaultRule_destroy`).
- Two ring update edges less than 5 core edges apart are merged: the core domain copies the later image
  once or not at all, so a tap command in the earlier one is lost. A trial with CORE_CLK stopped after
  RST_N showed it (runs/mutants.rst). The interface specification (section Protocol) now states the
  spacing; the design was not changed.
- The bench's workload runs on echo-free channels, so that one fill loads each stream's taps and the
  twelve runs take 24 s. No run equalizes an echo channel through the RTL or writes all 256 bins one by
  one; tap addressing rests on the fixed case (eight bins per stream), the replay case and the tap
  read-back. The model's self-test still equalizes echo channels.
- The partition's two scan chains are unbalanced (140 ring-clock flops and 3,589 core flops), so the
  chip's longest chain is 3,590 shift cycles where about 2,220 would do.
- The partition's power rose from 28.05 mW (run 3) to 39.71 mW (run 4) with the change of bench, not of
  the design. Sign-off's breakdown puts the rise in the SRAMs (0.07 to 2.76 mW) and the combinational
  logic (0.40 to 3.89 mW), with clock and registers up by 2.6 and 2.9 mW. Its activity runs of the
  workload ended at 5 ms of simulated time in run 3 and at 0.48 ms in run 4: the earlier bench loaded a
  distinct tap into every bin through the ring before the traffic, and the banks idled for most of the
  run that the activity was counted over. Both figures rest on the typical corner and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `fde_stream/` (partition), `chip/` (chip level), `common/` (wrappers) |
| `tb/` | the self-checking chip testbench |
| `model/` | the bit-exact reference model (Python with NumPy) and the vector generator |
| `tests/cases/` | vectors generated by `python3 -m model.gen_cases` |
| `constraints/` | SDC by block and mode (`func`, `shift`) |
| `flow/` | the Tcl library (`lib/`, with the routed ECO stage `eco_diodes.tcl`) and the setup, floorplan, scan, power and clock scripts per block, with each block's list of gates that get an antenna diode (`eco_diodes.txt`) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files hold the specification's limits |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, lane table, partition budget and IR split, scan shift and four-state simulations, stricter antenna deck, equivalence proofs of mutants 98, 94, 90 and 91 |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the chip, the equivalence proofs of mutants 98, 94, 90 and 91 (`make check-survivor-proof`, about 5 minutes), the partition through global placement with the early sign-off of both levels and its constraint checks, and the partition floorplan and scan check (run once more with a planted fault, which must fail) |
| `make place-fde_stream`, `make place-jarrah_chip` | a level through global placement |
| `make views` | the partition's abstract views, one corner per session |
| `make signoff` | every level to GDS, `signoff run` on the partition and then the chip, and the project's own checks (`make own-checks`); it takes hours |

`make ci` (through `.ci/run`, with HOME unset) ran in 12.3 minutes from a clean checkout of 9710dd0 on the
otherwise idle machine, survivor proofs included, ending `ci: 6 passed, 0 failed` (21 minutes from one of
8d08cb4 when held to six cores beside a release run).
The flow now runs on eight threads at every stage, because placement and routing repeat exactly only at a
fixed thread count.

`build/` holds all results; make it a link to a folder outside the checkout if you want results to
survive a fresh checkout. A stage is redone when the content of one of its inputs changes.
