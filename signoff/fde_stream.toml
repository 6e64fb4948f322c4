# Equalizer partition sign-off

include = "signoff/fde_stream.limits.toml"
design = "designs/fde_stream.json"

# Long tool runs
# Extraction, the decks and the flat timing of a level this size outlast the default time-outs.
patience = 2

[files]
synth = "build/fde_stream/synth.v"
odb = "build/fde_stream/final.odb"
gds = "build/fde_stream/final.gds"

# Kit DRC deck
# With the extra rules the partition's DRC took 89 minutes (runs/fde_stream_route.rst), against 15 without.
# A release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/fde_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_stream.shift.sdc"]

# Corners with the pad cells
# The partition has no pads, but its bench runs it inside the chip, whose pads need their views.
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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The partition's bench has its twelve runs, and the chip's XPIC answers every output after a fixed 9 cycles,
# so the error of output 191 returns 32 cycles late only in a bench that drives the partition's own ports.
[[extra_bench]]
top = "fde_stream_tb"
files = ["tb/fde_stream_tb.sv"]
plusargs = ["+test=late_error"]

# Port budgets against the mean clock arrival
# The ring ports get 20 ns outside, since each hop of the ring has that at 20 MHz. Both sides of every other port
# register at the boundary, so the chip side gets most of the core period. The ring entry comes first, because
# the first entry that matches a port binds it.
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched on the placed design"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch joins chain 0's ring flops to its core flops, and it is transparent while ring_clk is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/update_toggle_q"]
reason = "the ring update toggle enters the core domain through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/shadow_q"]
reason = "the shadow copy loads the core configuration only on a change of the synchronized update toggle"

[[crossing]]
scheme = "other"
from = ["u_sequencer.update_skipped", "u_sequencer.block_count", "u_sequencer.block_count_q[7]", "u_tap_access.command_busy", "u_tap_access.read_re", "u_tap_access.read_im"]
to = ["u_ring_node.shift_q"]
reason = "the ring update edge samples status asynchronously; update_skipped and tap_busy are single bits, block_count steps in Gray code (synthesis shares its top bit, equal in both codes, with the binary count's register), and tap_rd settles a core cycle before tap_busy clears, with every bit bounded to one core period by the functional constraints, so each field reads its old or its new value"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "RST_N is asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every flop's reset straight from the pin"
