# Chip clock trees

The chip's clock trees are built by two hooks of the ORFS clock tree step. `clock_tree.tcl` runs as
`PRE_CTS_TCL` and builds every tree. `clock.tcl` runs as `POST_CTS_TCL`, re-reads the constraints on the
built tree, repairs timing and prints the insertion and spread of each tree. Both find the pads, clock
muxes, partition ports and registers by query, so no instance name of the netlist is written in them.

## Core clock

The core clock leaves the CORE_CLK pad at the south-west corner and enters a trunk of `sg13g2_buf_8`
repeaters, one every 400 um. The trunk runs east along the middle of the south band to the center band
and north up the band's axis to the point between the four partition clock ports. There it splits in two:

- The H. A root buffer drives one arm north and one south along the band, each to the height of its
  pair of ports, and each port gets its own driver beside it (`sg13g2_buf_16`).
- The chip branch. A root buffer drives one buffered line for each area of the chip's own registers:
  the west and east strips along the channel between the partitions, the north and south bands and
  the two halves of the center band along the band. Each line ends in a tap buffer at the center of
  its registers, and `clock_tree_synthesis -clk_nets` builds a local tree below every tap.

The test inputs of the lane and TX clock muxes hang on the net ahead of the tap of their area, since
core_clk reaches them only in scan shift. The ring clock mux's test input hangs on the trunk instead: a
partition was judged with its ring and core clock ports at one arrival, and behind the south band's tap its
ring ports came about 3.3 ns after its core ports in mode shift, which the flat timing of chip run 2 showed
as -1.568 ns of hold from core to ring registers inside the partitions. `clock_tree.tcl` measures the ring
clock's delay from the mux to the ring ports and takes the latest trunk net that brings the ring ports to
the core ports' arrival, with whole delay buffers for the rest. On the placed chip of e3586c2 that was the
second trunk net, 0.09 ns late and no buffer. The chip's own ring segment then runs about 3.4 ns early
against the chip's registers in mode shift; the shift-mode hold repair after the tree put 206 buffers on
its 69 endpoints into the core domain at the fast corner in that trial. Mode func is unchanged.

The partitions' registers lie the partition's own tree behind their ports. `clock_tree.tcl` reads that
insertion from the partition's slow Liberty view (the min and max clock tree paths of its `core_clk`
pin) and balances the chip's registers against the ports plus that insertion. The chip branch gets one
shared chain of `sg13g2_buf_2` delay buffers ahead of its lines and each line a trim of its own. The H
gets delay only when the chip's registers come later than the partitions. Each round measures the
middle of every group's late arrival at the slow corner and adds whole buffers (about 0.1 ns each)
where a group lies 0.7 of a buffer or more early, until no group does. The balance therefore follows
the views without a setting: placement views give zero insertion, routed views their real tree.

The trunk, H and lines (54 nets) get the non-default rule `clock_double`, with double width and spacing
on every layer. The script also sets the clock layer range to Metal4 and Metal5, which the database
keeps for global routing, where it applies to clock nets that drive no register.

## Lane clocks, TX clock and ring clock

| tree | from | taps |
|---|---|---|
| `rxclk_a`, `rxclk_b` | lane clock mux beside the RXCLK pad | rising capture flops, the rest of the lane, and a tree of its own behind the odd-beat inverter and mux, which stay on the mux output |
| `tx_div_clk` | TX clock mux in the north | every TX register, with the TXCLK inverter moved afterwards to the leaf net of its nearest output register |
| `ring_clk` | ring clock mux in the south | the chip's ring segment, and an H up the center band to the four partition ring ports |

The floorplan places the capture flops, the clock muxes, the output registers and the TXCLK inverter.
`clock_tree.tcl` places the rest of the clock paths: the odd-beat inverters and muxes beside their lane
mux, and the divider with its feedback inverter beside the TX clock mux. Placement leaves `u_clock_ctrl`
in the south band, so the divider's output crossed the die and the repair buffers on it are removed. The
TX domain's reset synchronizer, which placement also leaves in the south, is moved beside the TX mux.

After the trees are built, the rising capture flops of each lane get delay buffers ahead of their tap, as
many as bring them to the middle of the lane's other registers. Sign-off holds every register at a port
within 0.6 ns of its clock's mean arrival, and the rising group came 0.64 ns early without them. Brought
all the way to the falling group (9 buffers), lane B's came 0.69 ns late and its insertion reached
2.545 ns, so the target is the lane's registers and not the falling capture flops.

## Running the step

Add these lines to the clock tree settings of the chip's `config.mk`:

```make
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(CHIP_FLOW)/clock.tcl
```

`SKIP_CTS_REPAIR_TIMING = 1`, `CTS_CLUSTER_SIZE = 8` and `CTS_BUF_DISTANCE = 100` stay as they are.
`clock_tree.tcl` passes the last two to its own `clock_tree_synthesis` call. It then replaces that command
for the rest of the step, so the stock call in `cts.tcl` builds nothing and `CTS_ARGS` needs no change.
The constraints come from `BLOCK_SDC`, which the Makefile passes. `clock.tcl` uses the queries of
`clock_tree.tcl` and stops if that has not run in the same session.

In a session with both corners loaded, OpenSTA gives `txclk` its divider's latency from the slow corner
and reads the TX pins several ns wrong. `clock.tcl` therefore keeps timing repair off the TX pad nets,
and you must judge the output lane, and `tx_div_clk`'s latency, in a session of one corner.

## Results

The step was run on a copy of the placed database (`3_place.odb` of the chip on the partition's placed
views) with `make do-cts` on 4 threads, in 48 to 57 s, of which about 21 s were spent in
`clock_tree.tcl` and 18 s in `clock.tcl`. The figures below come from one openroad session per corner on
`4_cts.odb`, with wires estimated from placement, 5% derates and propagated clocks. They are
late arrivals in ns. A second run used a copy of the partition views edited to give `core_clk` the
insertion that a routed partition may have (1.95 to 2.2 ns slow, 0.85 to 0.97 ns fast) and a 16 fF pin.
That run shows the balance with partition latency and is no result of the partition. A third run with
the flow constraints (func with SCAN_EN free) as `BLOCK_SDC` gave the same core figures.

| figure | placed views, slow | placed views, fast | edited views, slow | edited views, fast | limit |
|---|---|---|---|---|---|
| pad | 0.424 | 0.173 | 0.424 | 0.173 | 0.8 |
| trunk | 1.539 | 0.713 | 1.535 | 0.711 | 1.6 |
| H | 2.236 | 1.085 | 0.665 | 0.293 | 0.6 |
| partition tree (view) | 0 | 0 | 1.95 to 2.2 | 0.85 to 0.97 | 2.2 |
| chip registers | 4.048 to 4.325 | 1.821 to 1.987 | 4.691 to 4.968 | 2.095 to 2.262 | |
| core insertion | 4.325 | 1.987 | 4.968 | 2.262 | 6.0 |
| core skew, partitions included | 0.277 | 0.167 | 0.394 | 0.235 | 0.8 |
| `rxclk_a` rising / falling capture | 1.146 / 2.098 | 0.487 / 0.874 | same | same | 2.5 |
| `rxclk_b` rising / falling capture | 1.237 / 2.314 | 0.534 / 0.984 | same | same | 2.5 |
| capture flops' spread in one lane and edge | 0.011 | 0.009 | same | same | |
| TX output registers | 5.680 to 5.721 | 2.536 to 2.575 | 6.323 to 6.364 | 2.811 to 2.849 | |
| TXCLK inverter against the output registers | -0.049 to -0.008 | -0.046 to -0.008 | same | same | |
| `ring_clk` chip registers / partition ports | 1.875 / 2.784 | 0.827 / 1.243 | same | same | |

The H misses its 0.6 ns on the placed views because each placed partition's clock port is its whole
unbuffered clock net, 5.16 pF, above the 4.8 pF limit of a `sg13g2_buf_16`. With a 16 fF port it
takes 0.665 ns. The falling capture flops come 0.95 to 1.1 ns after the rising ones at the slow corner,
because the pad's falling output is about 0.7 ns slower than its rising output.

Timing on `4_cts.odb` after `clock.tcl` (func constraints, hold margin 0.08 ns), one corner per session:

| mode, corner | setup WNS | hold WNS |
|---|---|---|
| func, slow | -5.31 (SCAN_OUT), -0.20 on the lane A FIFO read side | +0.25 |
| func, fast | +0.67 | +0.08 |
| shift, slow | +13.75 | -0.27 (20 endpoints) |
| shift, fast | +16.76 | -0.19 (23 endpoints) |

The SCAN_OUT outputs have a core_clk output delay of 0 in mode func, so the tree's insertion and the
pad's 4 ns into 10 pF make them miss by up to 5.31 ns. The shift hold misses lie in the lanes. Most are
read-pointer synchronizers, whose first stage is clocked through the lane clock mux later than the core
registers that launch into it. The others are deserializer registers behind the falling capture flops,
which take the rising edge through their odd-beat mux in shift and so come earlier than the lane's tree.
The step repairs only the func constraints, where the first kind has no hold check and the second is a
half-cycle path.

A global route of `4_cts.odb` with 5 congestion iterations (no detailed route) put 16,700 of the 19,200 um
of guides of the 54 rule nets on Metal4 and Metal5, the rest at the pins, and the leaf nets mostly on
Metal1 to Metal3. It disabled the rule on `clock_north_3_out` for congestion.

## What was not run

- No detailed routing, extraction or sign-off run of the tree. The figures rest on placement estimates
  and on partition views without a tree.
- The balance runs at the slow corner only. At the fast corner it follows from the cells' own scaling.
- The trees were not timed in mode shift beyond the hold figures above.
- Two runs of the same database gave capture insertions up to 0.11 ns apart, from the tree builder.
