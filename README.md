# Jarrah-FDE

Jarrah-FDE is a chip in IHP SG13G2 that equalizes four 12.5 Mbaud radio streams in the frequency domain
and cancels the cross-polarization interference of each carrier, between two dual-channel ADC front ends
and the modem FPGA. Its core runs at 137.5 MHz. The hardened partition `fde_stream` equalizes one stream
and is placed four times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs,
XPICs, output lane and configuration ring.

![jarrah_chip](runs/jarrah_chip_routed.png)

The routed chip, with the four partitions around the center band, the lane strips at the west and east
edges and `tx_formatter` along the north band (chip run 11, picture by `flow/lib/picture.tcl`).

## State of the design

**The layout is commit 1131df4, built in the working checkout from an empty build folder by the make
targets and commands that `make signoff` runs (partition run 9 and chip run 11, [TopMetal2 spacing, the
status reset test and the routed ECO](runs/wide_space.rst)). It is not signed off: the partition is SIGNOFF PASS, the chip ends SIGNOFF OPEN on two `tool:` rows, and the RX lane spread misses 0.4 ns at the slow corner, so `make signoff-gate` ends with `signoff: FAIL`.** The chip
holds the function of release 1.2 (training frames, and data frames numbered without a gap across them)
as written RTL, laid out by its own flow with five spare clusters, and its power grid keeps the kit's
rule TM2.bR. The partition holds three fixes: the LMS update is no longer skipped when a block's last
error returns late, `block_count` reads in Gray code, and the tap read result settles before `tap_busy`
clears. Power and IR drop rest on the typical corner and are estimates.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| sign-off, chip / partition | SIGNOFF PASS | chip SIGNOFF OPEN, 28 checks passed, open `mutants` and `routing`; partition SIGNOFF PASS, 29 checks | partition run 9, chip run 11 | chip open (`tool:` rows), partition met |
| TopMetal2 space beside lines wider than 5.0 um (kit rule TM2.bR) | 5.0 um over a run of more than 50 um | 0 markers on the chip's GDS (8,731 TopMetal2 shapes, 481 wide; `make check-tm2-wide-space`); the former grid gave 65 | chip run 11, own check | met |
| sticky status after RST_N | every sticky bit 0 after a reset | the `reset_min` run reads the status after RST_N from random register values; with the reset of the TX queue overflow bits removed it fails (chip bit 8 reads 1) | 0447bfe, bench in chip run 11's sign-off | met; the catch rests on the random start (below) |
| LMS update with a late last error | nothing skipped while errors return within 32 cycles; outputs bit-exact | `make check-late-error`: 2,304 outputs equal to the model, `update_skipped` 0; on the former RTL 313 outputs differ and `update_skipped` is set | b7db355, CI of 1131df4 and the own checks of chip run 11 | met |
| status fields at an asynchronous update edge | each field reads its old or its new value | `block_count` in Gray code, `tap_rd` settled a cycle before `tap_busy` clears; both assertions hold in every bench run and fire in 12 of 12 runs on the former RTL | b7db355, partition run 9, chip run 11 | met |
| partition slack, every mode and corner | at least 0 | setup +0.356 ns (func, slow), hold +0.031 ns (shift, fast) | partition run 9 | met |
| chip slack and electrical limits, every mode and corner | slack at least 0; no fanout (8), slew or capacitance violation | setup +0.109 ns (func, slow), hold +0.012 ns (shift, fast); `electrical` 19 of 19 | chip run 11 | met |
| RX lanes, slow / fast | setup and hold margins at least 0; spread over the six inputs 0.4 ns; insertion 2.5 ns | setup at least 3.138 / 2.917 ns, hold 1.296 / 2.301 ns; spread 0.639 / 0.268 ns (lane A), 0.644 / 0.270 ns (lane B); insertion 2.231 ns | chip run 11, own lane table | **not met** at the slow corner (spread; `signoff/pending`), rest met |
| TX lane, slow / fast | launch window at least 0 | late +0.301 / +0.686 ns, early +0.716 / +1.166 ns | chip run 11, own lane table | met |
| core clock insertion, skew, slow | 6.0 ns, 0.8 ns | latest insertion 5.082 ns, skew 0.553 ns | chip run 11, own clock tree check | met |
| static IR drop, partition and chip together; power | 3% (1.0% and 2.0%); reported | VDD 0.959% (0.124% + 0.835%), VSS 0.542% (0.107% + 0.435%); chip 223.54 mW, partition 40.29 mW | partition run 9, chip run 11 | met, estimate |
| DRC (main rules, density), LVS, antennas | clean; none over 200 on the stricter deck | DRC 0 and LVS pass at both levels (chip DRC in 3,694 s), `antenna` pass; stricter deck: no marker at either level | partition run 9, chip run 11 | met |
| mutants caught, chip control draw | 14 of 20 | 13 of 20; 4 of the 7 survivors proved equivalent by `make check-survivor-proof` | chip run 11 | open (`tool:`) |
| top-level signal routing | Metal5 at most | every signal and clock wire and via on Metal5 or below, the 56 shapes above on bond pads (own check; the command's item is a `tool:` row) | chip run 11, `make check-top-layer` | met by own check |
| scan chains, scan shift and four-state simulations | within 1%, every chain flushes, no unknown control after reset | chip chains 8 of 2,226 cycles (5 tied spare flops left out), partition 1,870 and 1,870, every chain flushed; four-state run: 5,503 samples, no unknown value | chip run 11 | met |
| block period per stream | at most 2,112 cycles | 2,112 cycles | partition run 9 | met |
| CI | about 20 minutes | 8 stages passed in 25.1 minutes alone (c11abd5), and in 21.6 minutes beside the chip's sign-off (1131df4); the survivor proofs took 8.5 minutes and the partition's placement with the early sign-off 7.5 | c11abd5 and 1131df4, `.ci/run` from a clean checkout | **not met** alone (25.1 minutes against about 20; well inside the 180-minute limit) |

## Closed and open

The partition is signed off, and the chip's power grid keeps the kit's rule TM2.bR: its TopMetal2 ring
and strap pairs stand 5.0 um apart. `make check-tm2-wide-space` judges the rule on both levels' GDS with
the project's own deck, since the sign-off's DRC counts no marker of it and the kit's deck reports
nothing on a pair that breaks it; CI runs the deck on planted pairs. The chip's routed ECO list puts a buffer
and a diode on one XPIC net, and the ECO script gives an untouched net that its router moves its wires
back, as it does the clock trunk's, so that the two keep their spacing. The partition's fixes
each have a check that fails on the RTL before them and passes now: `make check-late-error` and the
status assertions of `fde_stream` in every bench run. These stay open:

- The RX lane spread at the slow corner: over the six inputs of a lane with both data transitions it is 0.639 ns (lane A) and 0.644 ns (lane B) against 0.4 ns, because the input pad's falling output is slower than its rising one (rise to fall 0.625 and 0.627 ns). It is a row of `signoff/pending` (key
  `check-lane-table`), and `make signoff` therefore ends with `signoff: FAIL`. No attempt to meet it has
  been made; a stage whose fall is slower than its rise in each RX input path would be the place to
  start.
- The chip ends SIGNOFF OPEN on two `tool:` rows of `signoff/pending`, so it is not signed off; both
  were tried again on this layout with the command's version 1.6d. The command's mutant proofs stop at
  20 s of CPU, so the control draw stays at 13 of 20 (bar 14); `make check-survivor-proof` proves four of
  the seven survivors (90, 91, 94 and 99) equivalent, and 92, 93 and 101 are unproved. The top-layer
  limit counts the bond pads on TopMetal2, so it cannot judge a padded chip, and `make check-top-layer`
  stands in.
- The test of the sticky status after RST_N rests on a random start: with the TX queue overflow bits'
  reset removed, `reset_min` fails because its start (`+verilator+seed+3`) gives one of the four bits a
  1; a start that gave all four a 0 would pass, and no other run reads the status after a reset from a
  random start. No bench input sets `tx_queue_overflow`, and whether any input can was not checked.
- The partition's draw leaves two survivors in code that the respin changed, which no bench catches:
  99 (`errors_done` without the pending-write count, so that the update decision comes up to eight
  cycles before the block's last error is written) and 103 (`read_issued_q` held at 0 in the branch that
  clears it anyway). 103 changes nothing by reading. For 99, no bench output changes; whether the error
  transform can read that word within those eight cycles was not checked, and neither has a proof. The
  partition's bars are met.
- The layout was built in the working checkout from an empty build folder, by the make targets and
  commands that `make signoff` runs, while the chip's routed ECO list and the ECO script's change were
  committed (0128bbc and 1131df4); each stage whose inputs changed was redone
  ([TopMetal2 spacing, the status reset test and the routed ECO](runs/wide_space.rst)). No clean
  checkout has run `make signoff` on the layout's commit.
- Of the kit's recommended rules, TM2.bR is judged by the own check. The kit's deck with its TopMetal2
  and pad tables was run once by hand on the chip's GDS and gave only the 1,021 Pad.fR markers where a
  bond pad meets its pad cell, which the sign-off also lists and does not count; the recommended rules
  of the other tables were not run.
- The ring start run gives RING_CLK one cycle inside RST_N: from some random starts the simulator left
  the ring flops at random values, since it applies an asynchronous reset only at an edge. No run
  therefore starts RING_CLK only after RST_N from a random start.
- The late-error bench and the training pattern run are extra benches, which a release does not count.
  The pattern run's data-frame sample words are checked for form only, and the TX domain's reset alone
  is not simulated.
- The DRC deck's extra rules are left out of the chip's sign-off. They ran only on release 1.0's GDS,
  where they passed. `signoff run --release`, `make power-echo` and the comparison of the hand-off SDC
  with the implementation SDC were not run on this layout.
- Ring updates closer than 5 core clock edges are merged (Jarrah-FDE interface specification, section
  Protocol).
- Power and IR drop are typical-corner estimates.

## Earlier releases

Release 1.0 is commit b3945e9, release 1.1 is ff8c6c6 and release 1.2 is 7c4026c, with c84b6f2 for its mask
comparison. Releases 1.1 and 1.2 were ECOs on the routed chip of the release before. Their scripts,
patches and sign-off configurations stay in `eco/`, outside the build and CI, and run at commit 4ddc02a,
where `make signoff` rebuilds release 1.0, then 1.1 by `make eco` and 1.2 by `make eco12`, and judges
them with `make signoff-jarrah_chip_eco` and `make signoff-jarrah_chip_metal_eco`. The run record
[Results and run history](runs/history.rst) keeps their figures.

## Tools

The project needs the machine's `signoff` command (the sign-off, where only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with NumPy.

## Commands

The test command is `make ci`. CI calls it through `.ci/run`, which checks the tools first and counts the
stages that pass.

| command | what it does |
|---|---|
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the chip, the partition bench with late errors, the survivor proofs, the partition through global placement with the early sign-off of both levels, the partition floorplan and scan check, also with two planted faults that must fail, and the TopMetal2 wide-space deck on planted pairs, which must mark exactly the one pair that breaks the rule |
| `make signoff` | both levels to GDS, `signoff run` on each, the own checks on the chip, and `make signoff-gate`, which fails unless every level says SIGNOFF PASS and every own check passes |
| `make final-fde_stream`, `make final-jarrah_chip` | one level to GDS |
| `make signoff-fde_stream`, `make signoff-jarrah_chip` | the sign-off of one level |
| `make own-checks` | the project's own checks on the final databases |
| `make handoff` | hand-off views of both levels in `build/handoff/` |

The flow runs on eight threads, because placement and routing repeat exactly only at a fixed thread
count. A stage is redone when the content of an input changes. `build/` holds all results, and the
Jarrah-FDE integration notes, section Restoring a build into another checkout, say how to reuse them.
