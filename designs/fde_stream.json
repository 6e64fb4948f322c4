{
  "top": "fde_stream",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/ring_node.sv",
    "rtl/fde_stream/twiddle_rom.sv",
    "rtl/fde_stream/fft_engine.sv",
    "rtl/fde_stream/bin_multiplier.sv",
    "rtl/fde_stream/lms_update.sv",
    "rtl/fde_stream/bank_ram.sv",
    "rtl/fde_stream/tap_ram.sv",
    "rtl/fde_stream/bank_access.sv",
    "rtl/fde_stream/tap_access.sv",
    "rtl/fde_stream/block_former.sv",
    "rtl/fde_stream/eq_port.sv",
    "rtl/fde_stream/frame_sequencer.sv",
    "rtl/fde_stream/stream_config.sv",
    "rtl/fde_stream/fde_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jarrah_tb",
    "files": [
      "rtl/chip/sample_fifo.sv",
      "rtl/chip/rx_lane.sv",
      "rtl/chip/lane_reader.sv",
      "rtl/chip/slicer.sv",
      "rtl/chip/xpic.sv",
      "rtl/chip/tx_formatter.sv",
      "rtl/chip/chip_config.sv",
      "rtl/chip/clock_ctrl.sv",
      "rtl/chip/jarrah_chip.sv",
      "tb/bench_pkg.sv",
      "tb/rx_lane_driver.sv",
      "tb/ring_host.sv",
      "tb/tx_monitor.sv",
      "tb/jarrah_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=release_phases +seed=4",
      "+test=ring +seed=5",
      "+test=fifo +seed=6",
      "+test=review1 +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=creset +seed=8",
      "+test=ring_start +seed=10",
      "+test=limits +seed=11",
      "+test=fixed +seed=12",
      "+test=echo +seed=13"
    ],
    "instance": "dut.u_stream0"
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fde_stream/config.mk",
    "sdc": [
      "constraints/fde_stream.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
