{
  "top": "lane_partition",
  "files": [
    "rtl/partition/lane_pattern_pkg.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/delay_line.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/checker_select.sv",
    "rtl/partition/lane_checker.sv",
    "rtl/partition/lane_generator.sv",
    "rtl/partition/margin_window.sv",
    "rtl/partition/partition_regs.sv",
    "rtl/partition/record_arbiter.sv",
    "rtl/partition/record_fifo.sv",
    "rtl/partition/rx_activity_monitor.sv",
    "rtl/partition/rx_clock_select.sv",
    "rtl/partition/timestamp_sync.sv",
    "rtl/partition/lane_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "d2d_bist_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_or.sv",
      "rtl/top/d2d_bist.sv",
      "rtl/top/lclk_switch.sv",
      "rtl/top/log_writer.sv",
      "rtl/top/margin_sequencer.sv",
      "rtl/top/packet_decoder.sv",
      "rtl/top/readback.sv",
      "rtl/top/register_bus.sv",
      "rtl/top/reset_fanout.sv",
      "rtl/top/sideband_fifo.sv",
      "rtl/top/sram_256x128.sv",
      "rtl/top/sram_256x64.sv",
      "rtl/top/test_clock_mux.sv",
      "rtl/top/timestamp_counter.sv",
      "tb/d2d_model_pkg.sv",
      "tb/d2d_bist_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_module0",
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=margin_sweep",
      "+test=log_readback",
      "+test=reset_lrst +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_sbrst +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_rx +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=rclk_stop,snapshot_timeout",
      "+test=latency,saturation,prbs_shorter",
      "+test=apply_relock,patterns",
      "+test=powerup_request +verilator+rand+reset+2 +verilator+seed+14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/d2d_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
