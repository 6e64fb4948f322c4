# Jarrah-FDE

Jarrah-FDE is a chip in IHP SG13G2 that equalizes four 12.5 Mbaud radio streams in the frequency domain
and cancels the cross-polarization interference of each carrier, between two dual-channel ADC front ends
and the modem FPGA. Its core runs at 137.5 MHz. The hardened partition `fde_stream` equalizes one stream
and is placed four times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs,
XPICs, output lane and configuration ring.

![jarrah_chip of release 1.2](runs/jarrah_chip_metal_eco_routed.png)

The routed chip of release 1.2, with the partitions around the center band, the lane strips at the west
and east edges and `tx_formatter` along the north band, where spare cells carry release 1.2's change.

## Release 1.2

**Release 1.2 is commit 7c4026c, with c84b6f2 for its mask comparison. Its chip is not signed off: it ends SIGNOFF OPEN, open only on two `tool:` rows whose own checks stand in and pass.** In it `frame_count` advances only at the header of a data frame, so
data frames are numbered without a gap across training frames. It is a metal-only ECO on release 1.1's
routed chip, made from release 1.1's spare cells, so only metal and via layers change (Hand-off views,
section Masks of release 1.2). The partition is release 1.0's. "Release run 1.2" is the release run of
release 1.2 ([Release 1.2](runs/release_1.2.rst)), and the ECO record is [Release 1.2 ECO](runs/release_1.2_eco.rst). Power and IR drop rest on the typical corner and are estimates.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| sign-off, chip / partition | SIGNOFF PASS | chip SIGNOFF OPEN, 29 checks passed, open `mutants` and `routing`; partition SIGNOFF PASS, 29 checks (30 with `--release`) | release run 1.2 | chip open (`tool:` rows), partition met |
| ECO's own goals and frozen layout | cells added, removed, moved and resized 0; nets rerouted at most 17 (the mapping's count); base layers, pins, pin order, outline and TopVia1 to TopMetal2 as in release 1.1 | 0, 0, 0, 0 cells; 17 nets; `frozen` 8 of 8 | release run 1.2 | met |
| mask layers that differ from release 1.1 | metal and via layers below TopMetal1 only | Metal1 to Metal5, Via1 to Via4; Activ, GatPoly, their fill and TopMetal1/2 unchanged | release run 1.2, `make eco12` | met |
| frame numbering | first data frame after training carries the last count plus one, 0 after RST_N; the release 1.2 bench fails on release 1.1's design | pattern run passes on release 1.2 (4,559 data frames numbered), fails on release 1.1 with 16 count errors | cc4c367, [Release 1.2 bench](runs/release_1.2_bench.rst) | met |
| `frame_count_q` setup slack, slow, release 1.1 / 1.2 | at least 0 | +2.369 / +1.732 ns (sign-off, func) | release runs 1.1 and 1.2 | met |
| chip slack and electrical limits, every mode and corner | slack at least 0; no fanout (8), slew or capacitance violation | setup +0.079 ns (func, slow), hold +0.053 ns (func, fast); `electrical` 19 of 19 | release run 1.2 | met |
| lanes, slow / fast | TX window at least 0; RX margins at least 0, spread 0.4 ns, insertion 2.5 ns | TX late +0.308 / +0.688 ns; RX setup at least 3.087 / 2.905 ns, hold 1.342 / 2.311 ns; spread 0.021 ns; insertion 2.183 ns | release run 1.2; own lane table | met |
| core clock insertion, skew, slow | 6.0 ns, 0.8 ns | 5.034 ns, 0.541 ns | release run 1.2; own clock tree check | met |
| static IR drop, partition and chip together; power | 3% (1.0% and 2.0%); reported | VDD 0.856% (0.097% + 0.759%), VSS 0.619%; 220.78 mW | release run 1.2 | met, estimate |
| DRC (main rules, density), LVS, antennas | clean; none over 200 on the stricter deck | DRC 0, LVS 23 of 23, `antenna` pass; stricter deck: no marker | release run 1.2 | met |
| mutants caught, chip control draw | 14 of 20 | 13 of 20; 4 of the 7 survivors proved equivalent by `make check-survivor-proof` | release run 1.2 | open (`tool:`) |
| top-level signal routing | Metal5 at most | every signal and clock wire on Metal5 or below (own check; the command's item is a `tool:` row) | release run 1.2, `make check-top-layer` | met by own check |
| scan chains, scan shift and four-state simulations | within 1%, every chain flushes, no unknown control after reset | chip chains 2,218 to 2,224 cycles (5 tied spare flops left out), partition 1,864 and 1,865, every chain flushed; no unknown control | release run 1.2 | met |
| block period per stream | at most 2,112 cycles | 2,112 cycles | release run 1.2 | met |
| CI | about 20 minutes | 9 stages passed in 19.3 minutes beside the release run (7c4026c) and in 20.7 minutes alone (b4a7419) | 7c4026c and b4a7419, `.ci/run` from a clean checkout | met |

## Closed and open

The partition is signed off in the release runs of releases 1.0, 1.1 and 1.2. In each, every timing,
clock, lane, power grid, IR drop, DRC, LVS and antenna target is met at both levels and every own check
passes. These stay open:

- The chips of releases 1.0, 1.1 and 1.2 end SIGNOFF OPEN on two `tool:` rows of `signoff/pending`, so
  they are not signed off; both rows were tried again with release 1.2's layout. The command's mutant proofs stop at 20 s of CPU, so the control draw stays at 13 of 20
  (bar 14); `make check-survivor-proof` proves four of the seven survivors equivalent, and 92, 93 and 100
  are unproved. The top-layer limit counts the bond pads on TopMetal2, so it cannot judge a padded chip,
  and `make check-top-layer` stands in.
- The release run of release 1.2 stopped at its mask comparison, whose rule read the stage sum as the
  GDS; after the fix (c84b6f2) a second `make signoff` in the same checkout gave the verdicts, rebuilding
  nothing but the mask list. Review row 18 is therefore met in part.
- Every ECO routes in a scratch layout and splices its wires into the chip. DRC checks the chip, but the
  scratch layout is not checked on its own. No ECO repairs timing after routing; none needed it.
- The training pattern run is an extra bench, which a release does not count. Its data frames' sample
  words are checked for form only, and the TX domain's reset alone is not simulated.
- The DRC deck's extra rules are left out of the chip's sign-off. They ran only on release 1.0's GDS,
  where they passed.
- Ring updates closer than 5 core clock edges are merged (Jarrah-FDE interface specification, section
  Protocol).
- Power and IR drop are typical-corner estimates, a third higher per partition on the echo-channel run
  (`make power-echo`).

## Earlier releases

Release 1.0 is commit b3945e9 and release 1.1 is commit ff8c6c6. Their sources and configurations stay as
released, so `make final-jarrah_chip` and `make eco` rebuild both byte for byte, and the next release's ECO
stops unless its start has the MD5 of the release record. `make signoff-jarrah_chip` and `make
signoff-jarrah_chip_eco` judge them. The run record [Results and run history](runs/history.rst) keeps
their figures.

## Tools

The project needs the machine's `signoff` command (the sign-off, where only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with NumPy.

## Commands

The test command is `make ci`. CI calls it through `.ci/run`, which checks the tools first and counts the
stages that pass.

| command | what it does |
|---|---|
| `make ci` | model self-test, `signoff run --only lock,design,bench` on releases 1.0 and 1.1, the patched model's self-test and `--only lock,design,bench,coverage,mutants` on release 1.2, the survivor proofs, the partition through global placement with the early sign-off of both levels, and the partition floorplan and scan check, also with two planted faults that must fail |
| `make signoff` | every level to GDS, releases 1.0 and 1.1 as starts, `signoff run` on the partition and release 1.2 and the own checks on release 1.2; it fails unless all pass |
| `make final-jarrah_chip`, `make eco`, `make eco12` | the chip of release 1.0, 1.1 or 1.2 (Jarrah-FDE integration notes, section Metal-only changes) |
| `make signoff-jarrah_chip`, `make signoff-jarrah_chip_eco`, `make signoff-jarrah_chip_metal_eco` | the sign-off of release 1.0, 1.1 or 1.2 |
| `make handoff` | hand-off views in `build/handoff/`, the chip's from release 1.2 |

The flow runs on eight threads, because placement and routing repeat exactly only at a fixed thread
count. A stage is redone when the content of an input changes. `build/` holds all results, and the
Jarrah-FDE integration notes, section Restoring a build into another checkout, say how to reuse them.
