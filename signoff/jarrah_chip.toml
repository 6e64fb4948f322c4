# Chip sign-off

include = "signoff/jarrah_chip.limits.toml"
design = "design.json"

# Long tool runs
# Extraction, the decks and the flat timing of a level this size outlast the default time-outs.
patience = 3

[vars]
views = "build/fde_stream/views"

[files]
synth = "build/jarrah_chip/synth.v"
odb = "build/jarrah_chip/final.odb"
gds = "build/jarrah_chip/final.gds"

# Kit DRC deck
# With the extra rules the partition's DRC took 89 minutes (runs/fde_stream_route.rst), against 15 without.
# A release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/jarrah_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jarrah_chip.shift.sdc"]

# Training pattern run
# A bench takes twelve runs at most and the released twelve stay as they are, so the pattern run is an
# extra bench of the same top. Sign-off runs it in coverage and mutants, not in bench, and a release
# counts it in neither.
[[extra_bench]]
top = "jarrah_tb"
files = [
  "tb/bench_pkg.sv",
  "tb/rx_lane_driver.sv",
  "tb/ring_host.sv",
  "tb/tx_monitor.sv",
  "tb/jarrah_tb.sv",
]
plusargs = ["+test=pattern +seed=14"]

# Corners with the pad cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories inside the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Partition, from its own build
[[macro]]
name = "fde_stream"
lef = "$views/fde_stream.lef"
gds = "$views/fde_stream.gds"
lib = { slow = "$views/slow/fde_stream.lib", typical = "$views/typ/fde_stream.lib", fast = "$views/fast/fde_stream.lib" }

# Tester timing in scan shift
# The specification gives no shift budget; the shift constraints' tester window is held here.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 20.0]
output_ns = [0.0, 10.0]

# Scan ports in the functional mode, where the tester holds them
[[timing.port]]
name = "SCAN_*"
modes = ["func"]
input_ns = [2.0, 3.0]
output_ns = [0.0, 0.0]

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_TXCLK/pad", "u_pad_TXDATA_*/pad", "u_pad_TXVALID/pad", "u_pad_RING_DOUT/pad", "u_pad_SCAN_OUT_*/pad"]
reason = "the output pads drive the board's 10 pF, above their Liberty capacitance limit but inside their delay tables"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the chain segments of different clock trees, and they are transparent while their clock is low"

[[inserted]]
hold = { SCAN_EN = 0, "u_stream0/scan_in" = 0, "u_stream1/scan_in" = 0, "u_stream2/scan_in" = 0, "u_stream3/scan_in" = 0 }
ports = ["SCAN_IN*", "SCAN_OUT*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched on the placed design; the partitions' scan inputs, tied low in the RTL, then carry the chains, and a partition reads them only while its own scan enable is high"

# Lane crossings
[[crossing]]
scheme = "qualified"
from = ["u_fifo_a_h/entry_q*", "u_fifo_a_v/entry_q*", "u_fifo_b_h/entry_q*", "u_fifo_b_v/entry_q*"]
reason = "a FIFO word is read only once the write pointer, synchronized through sync_2ff, shows it written, and it is not written again until the read pointer comes back through its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a_h/*", "u_fifo_a_v/*", "u_fifo_b_h/*", "u_fifo_b_v/*"]
reason = "Gray write and read pointers cross through sync_2ff each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane_a/*_toggle", "u_rx_lane_b/*_toggle"]
reason = "lane events reach the core domain as toggles through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_chip_config/*"]
to = ["u_rx_lane_a/u_fifo_af_sync/*", "u_rx_lane_b/u_fifo_af_sync/*"]
reason = "the almost-full threshold enters the lane through sync_2ff and is changed only while the lane is idle"

# Resets
[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_stream*/rst_n"]
modes = ["func"]
reason = "each partition releases its reset through its own reset_sync in each of its domains, which the partition's own run judges"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func"]
reason = "RST_N is asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every flop's reset from the pin"

[[crossing]]
scheme = "reset"
from = ["u_chip_config/u_ring_node/config_q*"]
to = ["u_clock_ctrl/u_rx_a_rst_sync/*", "u_clock_ctrl/u_rx_b_rst_sync/*"]
reason = "a carrier reset bit of the ring configuration asserts the lane's reset_sync asynchronously and is released through its two stages"

# Ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_chip_config/u_ring_node/update_toggle_q"]
reason = "the ring update toggle enters the core domain through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_chip_config/u_ring_node/shadow_q*"]
reason = "the shadow copy loads the core configuration only on a change of the synchronized update toggle"

[[crossing]]
scheme = "other"
from = ["u_chip_config/*"]
to = ["u_chip_config/u_ring_node/*"]
reason = "status is sampled by the ring update edge while the host holds the ring, and the host leaves two RING_CLK cycles between updates"

# Training pattern status
[[crossing]]
scheme = "other"
from = ["u_tx_formatter/pattern_on*"]
to = ["u_chip_config/u_ring_node/*"]
reason = "tx_pattern_on changes only at a frame start and is sampled by the ring update edge as quasi-static status, like the other status bits, while the host holds the ring"

# Scan
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_stream*/scan_in*"]
modes = ["func"]
reason = "scan data into a partition's first chain flop, which scan enable holds on its functional input in mode func; mode shift clocks both trees from CORE_CLK"
