{
  "top": "d2d_bist",
  "files": [
    "rtl/common/async_fifo.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/delay_line.sv",
    "rtl/common/clock_or.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/lane_pattern_pkg.sv",
    "rtl/partition/checker_select.sv",
    "rtl/partition/lane_checker.sv",
    "rtl/partition/lane_generator.sv",
    "rtl/partition/lane_partition.sv",
    "rtl/partition/margin_window.sv",
    "rtl/partition/partition_regs.sv",
    "rtl/partition/record_arbiter.sv",
    "rtl/partition/record_fifo.sv",
    "rtl/partition/rx_activity_monitor.sv",
    "rtl/partition/rx_clock_select.sv",
    "rtl/partition/timestamp_sync.sv",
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
    "rtl/top/timestamp_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tclk_hi",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "tclk_lo",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk0",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk1",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk2",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk3",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk4",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk5",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk6",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rclk7",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "sbclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "shclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sbrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_bist_tb",
    "files": [
      "tb/d2d_model_pkg.sv",
      "tb/d2d_bist_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "lane_partition"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
