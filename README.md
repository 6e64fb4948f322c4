# Jarrah-FDE

Jarrah-FDE equalizes four 12.5 Mbaud radio streams in the frequency domain and cancels the
cross-polarization interference of each carrier. It sits between two dual-channel ADC front ends and
the modem FPGA, in IHP SG13G2 at 137.5 MHz. One hardened partition, `fde_stream`, equalizes one stream
(256-point overlap-save blocks of 192 new samples, a radix-4 engine, FD-LMS taps) and is placed four
times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs, XPIC, output lane
and configuration ring.

![fde_stream after routing](runs/fde_stream_routed.png)

The routed partition (`make signoff` from a clean checkout of 003a5cf): banks along the north and south
edges with their pins facing the band, the tap RAM at the band's east end, the engine in dark green.

The design is **not signed off**. One `make signoff` from a clean checkout took the partition to GDS
and through `signoff run`, which ends in SIGNOFF FAIL on two items listed in `signoff/pending`. The chip
went through synthesis, floorplan, scan insertion, placement, its designed clock trees and global routing
without overflow, but its detailed routing had not converged (6,801 markers after four passes) when the
run was stopped (runs/jarrah_chip_route.rst). The chip's `signoff run` then judged the same global route
detailed-routed with the router stopped after four passes, with its seal ring and fill: SIGNOFF FAIL, with
every functional path met (+0.93 ns at the slow corner) and the faults that it found listed in
runs/jarrah_chip_signoff.rst.

![jarrah_chip after routing](runs/jarrah_chip_routed.png)

The chip with the router stopped after four passes: the four partitions around the center band, the lane
strips at the west and east edges, and the congested `tx_formatter` at the top of the band.

## Targets and results

Each figure names the commit of the tree that made it and its run. "Clean run" is one `make signoff`
from a clean checkout of 003a5cf, whose partition stages no later commit changed before they ran; the
chip stages ran after the chip-side fixes up to 52a5390 were pulled into that checkout (runs/README.rst).
Later commits change the partition's scan stitching, the bench and the documents, so the next
`make signoff` rebuilds the partition.
Figures from placement rest on ideal clocks and placement parasitics and are estimates.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| block period per stream (bench_block_cycles) | at most 2,112 cycles | 2,112 | 003a5cf, clean run, partition sign-off | met |
| bench runs on RTL, chip and partition configurations | all pass | 16 of 16 items at the partition, 18 of 18 at the chip | 003a5cf, clean run; a090632, `--only lock,design,bench` | met |
| line and branch coverage | at least 90% | 99.4% lines, 98.9% branches | 003a5cf, clean run | met |
| mutants caught, chip bench (all, control) | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 | c9c2fb2, `signoff --only mutants`, runs/mutants.rst | open, in signoff/pending |
| mutants caught, partition (all, control) | bars of the run | 93.3%, 85.0% | 003a5cf, clean run | met |
| partition setup slack, func, slow / fast | at least 0 | +0.143 ns / +1.659 ns | 003a5cf, clean run | met |
| partition hold slack, func, slow / fast | at least 0 | +0.131 ns / +0.006 ns | 003a5cf, clean run | met |
| partition setup and hold slack, shift | at least 0 | +16.46 ns setup, +0.006 ns hold | 003a5cf, clean run | met |
| partition core clock latency, skew inside | 2.2 ns planned, 0.35 ns share | 2.17 ns, 0.40 ns | 003a5cf, clean run | latency met, skew share open |
| partition utilization | 52% | 54.4% | 003a5cf, clean run | open, in signoff/pending |
| partition IR drop (static) | 1.0% | 0.093% | 003a5cf, clean run | met |
| partition DRC (main rules), LVS, antennas, routing | clean | 0 markers, LVS clean, no antenna or router marker | 003a5cf, clean run | met; extra DRC rules not run |
| partition structure, electrical | clean | scan_out driven twice; one pin at 337.9 fF against 300 | 003a5cf, clean run | open, in signoff/pending |
| partition power (workload) | reported | 27.96 mW | 003a5cf, clean run | estimate, no glitches |
| partition cells at first synthesis | 18,000 planned | 37,836 (35,582 logic) at FFT_WIDTH 11 | 003a5cf, clean run | planned size corrected |
| chip's own cells | 12,000 planned | 18,481 with 80 pads (trial synthesis) | 855235b | planned size corrected |
| F+M+I+C of a frame | within 990 cycles | 902 cycles | RTL schedule | met |
| LMS deadline (U(n) end after block n) | 4,400 cycles | 4,064 cycles | RTL schedule | met |
| partition scan shift simulation | every chain flushes | 2 chains (140, 3,589), 0 mismatches | 003a5cf, clean run, `make scan-shift-fde_stream` on the final database | met |
| four-state simulation from power-up | no unknown control after reset | 16 bank controls unknown in the partitions | c9c2fb2, `make xcheck` | open, in signoff/pending |
| chip detailed routing | no marker | 6,801 markers after four passes, stopped | 52a5390, clean run | open |
| chip core clock insertion, skew (flow's report, slow, one corner) | 6.0 ns, 0.8 ns | 4.92 ns, 0.57 ns with the partitions by their views | 52a5390, clean run, clock tree step | estimate until sign-off |
| chip functional setup slack, slow, paths other than scan data | at least 0 | +0.93 ns | 52a5390 + router stopped after four passes, `signoff run` | met on an unconverged route; estimate |
| chip sign-off | SIGNOFF PASS | FAIL: 15 checks pass, 15 fail and mutants are open; netlist name clash (rtl, structure, crossings, equiv, power, ir), scan-data timing, slews, gatesim, routing, LVS shorts, DRC (864 route markers) | same | open, runs/jarrah_chip_signoff.rst |
| chip GDS with seal ring and fill, density rules | clean | seal ring and fill add no marker; density passed | same | met on an unconverged route |
| chip flat timing, lane table, IR split, chip scan shift | see the specification | not run: they need a converged chip and its sign-off outputs | | open |

The partition came out at about twice the planned 18,000 cells. At one butterfly per cycle the engine
needs twelve 13 x 11 products, about 950 cells each, and the bin multiplier and update unit add eight
more. `FFT_WIDTH` is 11, the width nearest the plan, and the planned size is corrected to the measured
count. The chip's own logic is larger than planned for the same reason: each XPIC holds sixteen 12 x 8
products.

## Open items

- The chip's detailed routing did not converge: 23,028 markers after the first pass and 6,801 after the
  fourth, mostly Metal2 shorts where `tx_formatter` is packed in the north band beside the TX pads. The
  fix is at placement (spread it along the band, keep a larger Metal2 reserve there). The chip's GDS with
  seal ring and fill (`flow/jarrah_chip/gds.py`, tried on a stand-in layout only), its `signoff run`, and
  the own checks that read the chip (flat timing, clock insertion and skew, lane table, partition budget
  with channel widths, IR split, chip scan shift) have not run on a routed chip.
- The partition's sign-off fails on two items. Its scan outputs were driven twice (the RTL's tie stayed on
  a stale net after stitching; fixed in the stitching script, not yet rebuilt), and one register beside a
  bank drives 337.9 fF against its 300 fF limit after routing.
- Partition utilization is 54.4% against 52%, because the clock tree is built of large buffers; its skew
  inside the partition is 0.40 ns against the plan's 0.35 ns share.
- The DRC deck's extra rules were not run (they take over an hour on one core at this size); a release of
  over 10,000 cells leaves them out too.
- Mutants at the chip: 25 of 30 and 13 of 20 caught. The survivors (9, 20, 21, 24, 25 and 90 to 94,
  100) were traced through the RTL and none was found to change a pad-level output under legal stimulus;
  no proof was run, and the proof that 98 is equivalent timed out on this RTL (runs/mutants.rst).
- The four-state simulation (`make xcheck`) fails: after reset, the bank enables and masks of every
  partition are unknown until the first sample, error or pass, because `bank_next` (`block_former`),
  `write_enable_q` (`eq_port`) and the enable selected by `out_rotate_q` (`fft_engine`) are shifts or
  indices by registers without reset. Gating each with its valid term (or resetting `out_rotate_q`) made
  the check pass in a copy of the RTL. This is the first RTL change after the freeze; the recorded run
  predates it.
- The `reset_min` miss seen during the bench work was a bench fault: a sticky overflow bit, moved onto
  the carrier A reset by the one-shift ring update, left lane A in reset until a later ring write
  landed just after RXCLK_A stopped, so the first symbol was dropped as the interface specification
  allows. The bench now releases both carriers and clears the status before the quick reset.
- The partition's two scan chains are unbalanced (140 ring-clock flops and 3,589 core flops), so the
  chip's longest chain is 3,590 shift cycles where about 2,220 would do.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `fde_stream/` (partition), `chip/` (chip level), `common/` (wrappers) |
| `tb/` | the self-checking chip testbench |
| `model/` | the bit-exact reference model (Python with NumPy) and the vector generator |
| `tests/cases/` | vectors generated by `python3 -m model.gen_cases` |
| `constraints/` | SDC by block and mode (`func`, `shift`) |
| `flow/` | the Tcl library (`lib/`) and the setup, floorplan, scan, power and clock scripts per block |
| `signoff/` | sign-off configurations; the `*.limits.toml` files hold the specification's limits |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, lane table, partition budget and IR split, scan shift and four-state simulations |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the chip, the partition through global placement with the early sign-off of both levels and its constraint checks, and the partition floorplan and scan check (run once more with a planted fault, which must fail) |
| `make place-fde_stream`, `make place-jarrah_chip` | a level through global placement |
| `make views` | the partition's abstract views, one corner per session |
| `make signoff` | every level to GDS, `signoff run` on the partition and then the chip, and the project's own checks (`make own-checks`); it takes hours |

`make ci` (through `.ci/run`, with an empty HOME) took 14 minutes from a clean checkout of c9c2fb2,
ending `ci: 5 passed, 0 failed`.
The flow now runs on eight threads at every stage, because placement and routing repeat exactly only at a
fixed thread count.

`build/` holds all results; make it a link to a folder outside the checkout if you want results to
survive a fresh checkout. A stage is redone when the content of one of its inputs changes.
