# Jarrah-FDE

Jarrah-FDE is a chip in IHP SG13G2 that equalizes four 12.5 Mbaud radio streams in the frequency domain
and cancels the cross-polarization interference of each carrier, between two dual-channel ADC front ends
and the modem FPGA. Its core runs at 137.5 MHz. One hardened partition, `fde_stream`, equalizes one
stream (256-point overlap-save blocks of 192 new samples, a radix-4 engine, FD-LMS taps) and is placed
four times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs, XPICs, output
lane and configuration ring.

![jarrah_chip of release 1.1 after the ECO](runs/jarrah_chip_eco_routed.png)

The routed chip of release 1.1, drawn by `flow/lib/picture.tcl` from ECO run 3, whose layout the release
run of ff8c6c6 rebuilt byte for byte. The four partitions stand
around the center band with the XPICs, the lane strips lie at the west and east edges, and
`tx_formatter` is spread along the north band. Release 1.1 keeps every cell of release 1.0's routed chip
where it was; the picture of chip run 8, release 1.0's layout, is [jarrah_chip_routed.png](runs/jarrah_chip_routed.png).

## Release 1.1

**Release 1.1 is commit ff8c6c6. The chip is not signed off: it is open only on two `tool:` rows.**
Release 1.1 adds training frames to the output lane (a PRBS-15 on TXDATA while the chip segment's
`tx_pattern` bit is set) and 335 spare cells in five clusters, as an ECO on release 1.0's routed chip.
The partition is release 1.0's. The release run, one `make signoff` from a clean checkout of ff8c6c6 with
`signoff run --release` on both levels and `make handoff`, ended ([Release 1.1](runs/release_1.1.rst)):

- `fde_stream`: SIGNOFF PASS (29 checks), and SIGNOFF PASS with the release bars (30 checks). The
  partition is signed off.
- `jarrah_chip_eco` (release 1.1's chip): SIGNOFF OPEN (29 checks pass), which is not a pass, and
  SIGNOFF FAIL (30 checks pass) on the same two items with the release bars. Open are only the two `tool:` rows carried over from release 1.0
  (the control draw of mutants and the top-layer limit on a padded chip), each with an own check standing
  in that passes. Every other check passes, among them the ECO's own goals (706 cells added, 139 removed,
  0 moved, 784 nets rerouted against at most 800), slack in every mode and corner, `frozen`, equivalence
  with the patched synthesis, 24 of 24 gate-level runs, DRC, LVS, antenna, IR drop and power. Every own
  check passes.
- The run rebuilt release 1.0's chip byte for byte (its MD5 is checked by `make eco`) and release 1.1's
  chip byte for byte as ECO run 3, in one `make signoff` with nothing stopped. The hand-off views are
  release 1.1's ([Hand-off manifest](runs/handoff_manifest.rst)).
- A first release commit, 13da982, missed the ECO's goal of at most 800 rerouted nets (1,010), because its
  router moved 228 neighbouring nets; its run is kept in the same record.
- `make eco` rebuilds release 1.0's chip, checks its database against release 1.0's checksum, applies
  the patch in `eco/` to a copy of the RTL and bench, synthesizes the patched chip, copies the changed
  cones into the routed chip, adds the spares, routes the changed nets in a scratch layout read from DEF
  in which every other routed net is fixed (the TX output nets and the clock trunk among them), repairs
  antennas there, splices the new wires into the chip and writes the GDS. The released RTL, scripts,
  `design.json` and `signoff/jarrah_chip.toml` are unchanged, so release 1.0's chip is still built by
  `make final-jarrah_chip` and judged by `make signoff-jarrah_chip`, and `make eco` stops unless that
  build's routed database has release 1.0's MD5. `make handoff HANDOFF_DB_jarrah_chip=jarrah_chip` writes
  release 1.0's chip views.

## Release 1.0

**Release 1.0 is commit b3945e9. The chip is not signed off.** The release run, one `make signoff` from a
clean checkout of b3945e9 followed by `make handoff` and `signoff run --release` on both levels, ended:

- `fde_stream`: SIGNOFF PASS (29 checks), and SIGNOFF PASS with the release bars (30 checks). The
  partition is signed off.
- `jarrah_chip`: SIGNOFF OPEN (28 checks pass), which is not a pass, and SIGNOFF FAIL (29 checks pass)
  with the release bars, which let no item stay open. Two items stay open in `signoff/pending`, each with
  a reason that starts with `tool:` because the `signoff` command cannot judge it: the control draw of mutants, whose
  survivors its proofs, cut at 20 s of CPU, do not decide (13 of 20 caught, bar 14), and the top-layer
  limit, which counts the chip's bond pads on TopMetal2 as signal wires above Metal5. Own checks stand in
  for both (`make check-survivor-proof`, `make check-top-layer`), and every own check passes.

The routed databases of the release run are byte for byte those of partition run 6 and chip run 8, so
every figure of the release run below is also theirs ([Release 1.0](runs/release_1.0.rst)). Release 1.0's
hand-off views came from that run; the hand-off manifest in `runs/` now lists release 1.1's.

## Targets and results

Each figure names the commit and run that gave it; "release run" is the release run of b3945e9 (release
1.0) and "release run 1.1" that of ff8c6c6 (release 1.1), whose chip is byte for byte ECO run 3's. Power
and IR drop rest on the typical corner and are estimates. The full table, the earlier runs and the open
items in detail are kept in [Results and run history](runs/history.rst).

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| chip sign-off, release 1.1 | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass; open only the two `tool:` rows; SIGNOFF FAIL (30 checks pass) on the same two items with the release bars | ff8c6c6, release run 1.1 | open, `tool:` rows |
| ECO's own goals | cells added at most 760, removed at most 160, moved 0, nets rerouted at most 800 | 706 added, 139 removed, 0 moved, 784 nets rerouted (1,010 in the first release run, of 13da982) | ff8c6c6, release run 1.1 | met |
| chip setup / hold slack, release 1.1 | at least 0 | setup +0.080 / +0.515 / +0.688, hold +0.053 (func, fast; shift +0.056) ns | ff8c6c6, release run 1.1 | met |
| TX window, release 1.1, slow / fast | at least 0 | late launch margin +0.308 / +0.688, early +0.793 / +1.182 ns | ff8c6c6, release run 1.1; own lane table | met |
| ECO frozen layout | no start cell moved | 0 moved, 706 added, 139 removed; the 170 held and 33,016 kept nets keep their wires | ff8c6c6, release run 1.1 | met |
| scan chains, release 1.1 | within 1% | 2,218 to 2,224 shift cycles, every chain flushed, 5 tied spare flops left out | ff8c6c6, release run 1.1 | met |
| power / IR drop, release 1.1 | reported / 2.0% | 220.78 mW, VDD 0.759% (typical, estimates) | ff8c6c6, release run 1.1 | estimate |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the release bars | b3945e9, release run | met |
| partition outline | at most 2,214,100 um2 | 2,214,040 um2 (1,509.6 x 1,466.64 um) | b3945e9, release run | met |
| chip sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, two `tool:` rows pending; SIGNOFF FAIL with the release bars on the same two items | b3945e9, release run | open |
| block period per stream | at most 2,112 cycles | 2,112 | b3945e9, release run | met |
| LMS deadline after block n | 4,400 cycles | 4,064 cycles | RTL schedule | met |
| echo-channel run | two echoes and leakage, 8 blocks of LMS, outputs and 256 bins read back | three echoes, 0.08 leakage, 16 blocks, every output and 1,024 bins equal to the model | b3945e9, release run, bench run `echo` | met |
| chip setup slack, slow / typical / fast | at least 0 | +0.144 / +0.511 / +0.685 ns | b3945e9, release run | met |
| chip hold slack, func and shift | at least 0 | +0.052 (func, fast; shift +0.053) ns | b3945e9, release run | met |
| partition setup / hold slack | at least 0 | +0.058 / +0.095 ns | b3945e9, release run | met |
| RX lanes A / B, slow | margins >= 0, spread 0.4 ns, insertion 2.5 ns | setup +3.087 / +3.220, hold +1.441 / +1.351, spread at most 0.021, insertion 2.083 / 2.174 ns | b3945e9, release run; own lane table | met |
| TX window, slow / fast | at least 0 | late launch margin +0.300 / +0.685, early +0.801 / +1.185 ns; TXCLK insertion from the divider 7.201 / 2.701 ns | b3945e9, release run; own lane table | met |
| core clock insertion, skew, slow | 6.0 ns, 0.8 ns | 5.027 ns, 0.542 ns | b3945e9, release run; own clock tree check | met |
| partition utilization | 52% | 51.68% | b3945e9, release run | met |
| static IR drop, partition and chip together | 3% (1.0% and 2.0%) | VDD 0.854%, VSS 0.618% on the workload; 1.071% and 0.742% on the echo-channel run (estimates) | b3945e9, release run; `make power-echo` of 7ceb5e2 on its databases | met |
| power on the workload | reported | 39.68 mW partition, 220.46 mW chip; 52.89 mW and 286.32 mW on the echo-channel run (typical, estimates) | b3945e9, release run; `make power-echo` of 7ceb5e2 on its databases | estimate |
| chip DRC (main rules, density), LVS | clean | no marker (main rules and density), LVS 23 of 23; with the extra rules no marker in the chip's own layout or in the partition's GDS | b3945e9, release run; extra rules by `signoff run --only drc` on its GDS after the release | met |
| antenna ratios, stricter deck | none over 200 | no marker at either level | b3945e9, release run | met |
| mutants caught, chip control draw | 14 of 20 | 13 of 20; 98, 94, 90 and 91 proved equivalent by the project | b3945e9, release run and `make check-survivor-proof` | open, `tool:` row |
| top-level signal routing | Metal5 at most | no signal or clock wire or via above Metal5, the 56 ports above it on bond pads | b3945e9, release run, `make check-top-layer` | met by the own check; the tool's row is a `tool:` row |
| scan chains | balanced within 1% | partition 1,864 and 1,865, chip 2,218 to 2,219 shift cycles (3,590 before) | b3945e9, release run | met |
| scan shift simulation | every chain flushes | no mismatch on 8 chip chains (2,218 x6, 2,219 x2) and 2 partition chains (1,864, 1,865) | b3945e9, release run | met |
| four-state simulation | no unknown control after reset | none in 5,503 samples | b3945e9, release run, `make xcheck` | met |
| CI | about 20 minutes | 15.7 minutes for f1a379c on an otherwise idle machine, 16.1 minutes for ff8c6c6 beside its release run, 15.5 minutes for 6da8c78 on an idle machine and 15.2 minutes for b290063 beside the release run of 13da982 (both with release 1.1's code), 15.8 minutes for 729657f and 15.7 minutes for 6950598, each `ci: 7 passed, 0 failed` with the release 1.1 stages; 13.3 minutes for d82e552 and 20.0 minutes for b3945e9 with six stages | f1a379c, ff8c6c6, 6da8c78, b290063, 729657f, 6950598, d82e552 and b3945e9, `.ci/run` from a clean checkout, HOME unset | met |
| die | about 4.1 by 3.4 mm planned | 4,140 x 3,858.76 um | b3945e9, release run | planned size corrected |

## Closed and open

Every timing, clock, lane, power grid, IR drop, DRC, LVS and antenna target is met at both levels, and
every own check passes, in the release runs of b3945e9 (release 1.0) and ff8c6c6 (release 1.1). The ECO's
own goals are met in release 1.1. Both releases' routed chips are reproduced byte for byte from a clean
checkout. These stay open:

- Neither chip is signed off: each ends SIGNOFF OPEN on the two `tool:` rows below.
- The ECO's splice of the scratch layout's wires depends on OpenROAD's DEF writer and on the router
  lengthening special wires by half their width; the kept nets were drawn that much shorter for the
  router, and DRC of the whole chip passed, but the scratch layout is not checked on its own.
- The ECO has no general timing repair after routing; no endpoint failed in release 1.1.
- The training-pattern run is an extra bench of the patched design, because a bench takes twelve runs at
  most and the released twelve stay as they are. Sign-off runs it in coverage and mutants but not in
  `bench`, and a release counts it in neither. The TX domain's reset alone cannot be driven from the pins
  or forced by the bench, so that case is not simulated.
- The two pending items of each chip configuration, each a `tool:` row with an own check standing in, for release 1.0
  and again under the ECO configuration's name for release 1.1. The project's own
  proofs show four of the seven surviving control mutants equivalent to the design; directed trials showed
  no difference for 92, 93 and 100, which stay unproved. Both rows were tried again with each release,
  the last time with signoff 1.6d in the release run of ff8c6c6.
- The DRC deck's extra rules are left out of the chip's sign-off, as for a design of over 10,000 cells. A
  run of them on the released chip's GDS passed, with no marker in the chip's own layout; the partition
  copies are black boxes there, and the partition's own GDS passed them alone with no marker
  ([Release 1.0](runs/release_1.0.rst)).
- Power and IR drop rest on the typical corner and are estimates. Sign-off's figures come from the
  echo-free workload; `make power-echo` gives them on the echo-channel run, a third higher per partition.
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
| `make ci` | model self-test, `signoff run --only lock,design,bench` on release 1.0's chip and `--only lock,design,bench,coverage,mutants` on the patched design of release 1.1, the equivalence proofs of surviving mutants, the partition through global placement with the early sign-off of both levels and its constraint checks, and the partition floorplan and scan check (run once more with each of two planted faults, which must fail) |
| `make place-fde_stream`, `make place-jarrah_chip` | a level through global placement |
| `make views` | the partition's abstract views, one corner per session |
| `make lane-table` | the lane table at both corners from the current build, written to `tools/lane_table.rst` with the run that `LANE_RUN` names; it fails as the own check does |
| `make signoff` | every level to GDS, release 1.0's chip rebuilt as the start of the ECO, release 1.1 made by `make eco`, `signoff run` on the partition and on the ECO configuration, and the project's own checks on release 1.1 (`make own-checks-eco`); release 1.0's run took 2 hours 56 minutes; release 1.1's (ff8c6c6) 3 hours 3 minutes: every layout in 1 hour 29 minutes, the ECO's sign-off 49 minutes and the own checks 45 |
| `make eco` | release 1.1 from release 1.0's routed chip: the patched sources (`make eco-source`), their synthesis, the netlist patch, the routing and the GDS, in `build/jarrah_chip_eco/` (13 minutes after release 1.0's chip in the release run of ff8c6c6) |
| `make final-jarrah_chip`, `make signoff-jarrah_chip` | release 1.0's chip to GDS and its own sign-off, as released |
| `make spare-map SPARE_DB=...` | the map of the spare clusters in a database, written to `doc/spare_map.rst` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (the chip's from release 1.1; `HANDOFF_DB_jarrah_chip=jarrah_chip` for release 1.0's), and the hand-off manifest in `runs/` |
| `make power-echo` | sign-off's power and IR items on the streaming window of the bench run `echo`, at both levels (an estimate beside sign-off's workload figures), in about 20 minutes |

`.ci/run` took 15.7 minutes from a clean checkout of f1a379c, 16.1 minutes for ff8c6c6 beside its release run,
15.5 minutes from a clean checkout of 6da8c78, 15.2 minutes for b290063 beside the release
run of release 1.1, 15.8
minutes from a clean checkout of 729657f, with the stages of release 1.1 and beside
other runs, 13.3 minutes from a clean checkout of d82e552 beside a single-threaded DRC run, 14.6
minutes for 83334a3 on an otherwise idle machine, and 20.0 minutes for b3945e9 beside the release run. The flow runs on eight threads at every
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
| `signoff/` | sign-off configurations, with the specification's limits in the `*.limits.toml` files; `jarrah_chip_eco.toml` judges release 1.1 |
| `eco/` | the ECO of release 1.1: the RTL and bench patch, the netlist patch, the routing sessions (preparation, scratch routing, splice, checks and fill), the spare clusters, the start checksum and the make rules |
| `doc/` | specification, interface specification, integration notes, hand-off views and design review (reStructuredText) |
| `runs/` | run table, run records, results and run history, and layout pictures |
| `tools/` | the project's own checks (floorplan and scan targets, flat timing, clock tree, lane table, partition budget and IR split, signal layers of the chip, scan shift and four-state simulations, stricter antenna deck, equivalence proofs of mutants 98, 94, 90 and 91), the hand-off scripts and the echo-channel power run (`make power-echo`) |
