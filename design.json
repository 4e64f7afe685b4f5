{
  "top": "ffbr_top",
  "files": [
    "rtl/transform_pkg.sv",
    "rtl/analysis_bank.sv",
    "rtl/async_fifo.sv",
    "rtl/band_switch.sv",
    "rtl/cfg_queue.sv",
    "rtl/coef_store.sv",
    "rtl/ffbr_port.sv",
    "rtl/ffbr_top.sv",
    "rtl/fft20.sv",
    "rtl/ifft20.sv",
    "rtl/mac_lane.sv",
    "rtl/map_bank.sv",
    "rtl/port_ctrl.sv",
    "rtl/read_section.sv",
    "rtl/ring_hop.sv",
    "rtl/ring_node.sv",
    "rtl/rx_link.sv",
    "rtl/slot_tracker.sv",
    "rtl/source_slot.sv",
    "rtl/synthesis_bank.sv",
    "rtl/top_ctrl.sv",
    "rtl/transform_engine.sv",
    "rtl/tx_link.sv",
    "rtl/write_bus.sv",
    "rtl/wrap/clock_gate.sv",
    "rtl/wrap/coef_ram.sv",
    "rtl/wrap/delay_ram.sv",
    "rtl/wrap/reorder_ram.sv",
    "rtl/wrap/reset_sync.sv",
    "rtl/wrap/sync_2ff.sv",
    "rtl/wrap/models/ICGx1_ASAP7_75t_R.sv",
    "rtl/wrap/models/fakeram7_128x64.sv",
    "rtl/wrap/models/fakeregfile_128x64.sv",
    "rtl/wrap/models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "rx_clk_0",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx_clk_1",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx_clk_2",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx_clk_3",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx_clk_4",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx_clk_5",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx_clk_6",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx_clk_7",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_0",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_1",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_2",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_3",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_4",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_5",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_6",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tx_clk_7",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    },
    {
      "port": "rx_rst_n_0",
      "active": "low"
    },
    {
      "port": "rx_rst_n_1",
      "active": "low"
    },
    {
      "port": "rx_rst_n_2",
      "active": "low"
    },
    {
      "port": "rx_rst_n_3",
      "active": "low"
    },
    {
      "port": "rx_rst_n_4",
      "active": "low"
    },
    {
      "port": "rx_rst_n_5",
      "active": "low"
    },
    {
      "port": "rx_rst_n_6",
      "active": "low"
    },
    {
      "port": "rx_rst_n_7",
      "active": "low"
    },
    {
      "port": "tx_rst_n_0",
      "active": "low"
    },
    {
      "port": "tx_rst_n_1",
      "active": "low"
    },
    {
      "port": "tx_rst_n_2",
      "active": "low"
    },
    {
      "port": "tx_rst_n_3",
      "active": "low"
    },
    {
      "port": "tx_rst_n_4",
      "active": "low"
    },
    {
      "port": "tx_rst_n_5",
      "active": "low"
    },
    {
      "port": "tx_rst_n_6",
      "active": "low"
    },
    {
      "port": "tx_rst_n_7",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ffbr_tb",
    "files": [
      "tb/rx_source.sv",
      "tb/tx_checker.sv",
      "tb/ffbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_link",
      "+test=edge_tone",
      "+test=disable_mapped",
      "+test=strobe_sweep",
      "+test=tone_gain",
      "+test=enable_toggle",
      "+test=map_overrun",
      "+test=strobe_supervision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ffbr_model.py",
  "macros": [
    "ffbr_port",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
