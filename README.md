# Jarrah-FDE

Jarrah-FDE equalizes four 12.5 Mbaud radio streams in the frequency domain and cancels the
cross-polarization interference of each carrier. It sits between two dual-channel ADC front ends and
the modem FPGA, in IHP SG13G2 at 137.5 MHz. One hardened partition, `fde_stream`, equalizes one stream
(256-point overlap-save blocks of 192 new samples, a radix-4 engine, FD-LMS taps) and is placed four
times in the chip level `jarrah_chip`, which holds the pad ring, lane capture, FIFOs, XPIC, output lane
and configuration ring.

![fde_stream after global placement](runs/fde_stream_placed.png)

The partition after global placement (run `fde_stream_place`): banks along the north and south edges
with their pins facing the band, the tap RAM at the band's east end, the engine in green.

The design is **not signed off**. Both levels have been taken through global placement only; clock
trees, routing, GDS and the full `signoff run` are the next stage of work.

## Targets and results

Each figure names the commit of the tree that made it and the run record under runs/.
Figures from placement rest on ideal clocks and placement parasitics, and the chip's figures on
abstract views of the placed partition; all of them are estimates until the routed sign-off.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| block period per stream (bench_block_cycles) | at most 2,112 cycles | 2,112 | cfd5009, `signoff --only lock,design,bench` | met |
| bench runs on RTL, chip and partition configurations | all pass | 12 of 12 in each | cfd5009, `signoff --only lock,design,bench` | met |
| line and branch coverage | at least 90% | 99.0% lines, 98.4% branches | 7d27a6a, `signoff --only coverage` | met |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 | abf1e94, `signoff --only mutants`, runs/mutants.rst | open, in signoff/pending |
| partition cells at first synthesis | 18,000 planned | 37,841 (35,587 without buffers and ties) at FFT_WIDTH 11 | 033d764, `fde_stream_place` | planned size corrected |
| chip's own cells | 12,000 planned | 18,481 with 80 pads (trial synthesis, Yosys and ABC) | 855235b | planned size corrected |
| partition placed setup slack, slow, func | at least -0.36 ns at placement | +0.009 ns, TNS 0 | 033d764, `fde_stream_place` | met |
| partition placed setup slack, slow, shift | at least -0.36 ns at placement | +16.64 ns | 033d764, `fde_stream_place` | met |
| partition utilization | 52% | 50.6% at placement (about 52% with tree and hold cells) | 033d764, `fde_stream_place` | open until routed |
| chip placed setup slack, slow, func | at least -0.36 ns at placement | core_clk -0.056 ns; txclk -3.64 ns with ideal clocks, +0.078 ns with the TX clocks propagated | 3766d96, `jarrah_chip_place` | core_clk met; TX window open until the tree |
| chip placed setup slack, slow, shift | at least -0.36 ns at placement | -6.22 ns (RST_N recovery and RX inputs into the falling-edge capture flops) | 3766d96, `jarrah_chip_place` | open |
| F+M+I+C of a frame | within 990 cycles | 902 cycles | RTL schedule | met |
| LMS deadline (U(n) end after block n) | 4,400 cycles | 4,064 cycles | RTL schedule | met |
| core clock insertion, skew | 6.0 ns, 0.8 ns | not measured | | open |
| lane table (RX spread, insertion, TX window) | 0.4 ns, 2.5 ns, +-1.5 ns | not measured | | open |
| static IR drop | 1.0% partition, 2.0% chip | not measured | | open |
| DRC, LVS, antennas, GDS with seal ring and fill | clean | not run | | open |

The partition came out at about twice the planned 18,000 cells. At one butterfly per cycle the engine
needs twelve 13 x 11 products, about 950 cells each, and the bin multiplier and update unit add eight
more. `FFT_WIDTH` is 11, the width nearest the plan (31,402 cells at 11 and 34,519 at 12 in the first
trial synthesis), and the planned size is corrected to the measured count. The chip's own logic is
larger than planned for the same reason: each XPIC holds sixteen 12 x 8 products.

## Open items

- Mutants: 25 of 30 and 13 of 20 caught. The twelve survivors were traced through the RTL and none was
  found to change a pad-level output under legal stimulus; no proof was run (runs/mutants.rst).
- The TX window at placement reads -3.64 ns with ideal clocks, because the forwarded clock's own 4 ns pad
  delay is left out until the tree is built; with the TX clocks propagated it reads +0.078 ns, a thin margin.
- Shift mode at the chip misses by 6.22 ns at placement: the functional inputs keep the 10 to 20 ns window
  that sign-off requires in shift, and RST_N recovery and the RX inputs reach the lanes' falling-edge capture
  flops at 20 ns, the end of that window (runs/jarrah_chip_place.rst).
- The partition's worst paths at placement have 0.009 to 0.26 ns of slack (multiplier partial products,
  butterfly sums, twiddle ROM); global routing is expected to cost about 0.6 ns there.
- The chip's views of the partition come from its placed database (no tree, no routing), so every chip
  figure here is an estimate.
- During the bench work, one `reset_min` run failed once on the first symbol sent as a stopped RXCLK
  restarted; the run now lets RXCLK run ten periods before traffic, and the cause was not found. It is
  listed as a weakness to be explained.
- The scan chains of the partition are unbalanced (140 ring-clock flops and 3,589 core flops), and the
  chip's own chains are not stitched yet.
- Not run yet: clock trees, hold repair, routing, GDS, seal ring and fill, and every layout, timing and
  deck check of the full sign-off; the flat timing, clock skew, lane table, IR split and four-state
  scripts are not written yet.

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
| `tools/` | floorplan and scan target checks |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, OpenROAD, KLayout and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the chip, the partition through global placement with the early sign-off of both levels and its constraint checks, and the partition floorplan and scan check (run once more with a planted fault, which must fail) |
| `make place-fde_stream`, `make place-jarrah_chip` | a level through global placement |
| `make views` | the partition's abstract views, one corner per session |
| `make signoff` | every level to GDS and the full sign-off (not yet complete) |

`make ci` took 13 minutes from a clean checkout on four threads (commit c1fadad), ending `ci: 5 passed, 0 failed`.

`build/` holds all results; make it a link to a folder outside the checkout if you want results to
survive a fresh checkout. A stage is redone when the content of one of its inputs changes.
