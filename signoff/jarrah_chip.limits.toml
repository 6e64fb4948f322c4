# Chip level: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tx_div_clk"
modes = ["func"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "txclk"
modes = ["func"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "rxclk_a"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "rxclk_b"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Lane A and lane B: center-aligned DDR, valid 3.0 ns either side of each edge at the pins.
[[timing.port]]
name = "RXDATA_A*"
modes = ["func"]
input_ns = [3.0, 7.0]
against = "pin"
both_edges = true

[[timing.port]]
name = "RXFRAME_A"
modes = ["func"]
input_ns = [3.0, 7.0]
against = "pin"
both_edges = true

[[timing.port]]
name = "RXDATA_B*"
modes = ["func"]
input_ns = [3.0, 7.0]
against = "pin"
both_edges = true

[[timing.port]]
name = "RXFRAME_B"
modes = ["func"]
input_ns = [3.0, 7.0]
against = "pin"
both_edges = true

# Output lane: every transition within 1.5 ns of TXCLK's falling edge at the pins, 10 pF loads.
[[timing.port]]
name = "TXDATA*"
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "TXVALID"
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "TXCLK"
modes = ["func", "shift"]
load_ff = 10000

# Configuration ring: 20 ns input and output delays against RING_CLK.
[[timing.port]]
name = "RING_DIN"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "RING_UPDATE"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "RING_DOUT"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_block_cycles"
max = 2112
