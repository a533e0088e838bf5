{
  "top": "mcs_top",
  "files": [
    "rtl/common/mcs_sync.sv",
    "rtl/common/mcs_reset_sync.sv",
    "rtl/common/mcs_clock_gate.sv",
    "rtl/common/mcs_clock_mux.sv",
    "rtl/common/mcs_ring_node.sv",
    "rtl/common/mcs_cfg_cdc.sv",
    "rtl/common/mcs_count_cdc.sv",
    "rtl/chan/mcs_chan_pkg.sv",
    "rtl/chan/mcs_chan_busy.sv",
    "rtl/chan/mcs_chan_candidate.sv",
    "rtl/chan/mcs_chan_clock_forward.sv",
    "rtl/chan/mcs_chan_credit.sv",
    "rtl/chan/mcs_chan_intake.sv",
    "rtl/chan/mcs_chan_lane.sv",
    "rtl/chan/mcs_chan_min_tree.sv",
    "rtl/chan/mcs_chan_release.sv",
    "rtl/chan/mcs_chan_return.sv",
    "rtl/chan/mcs_chan_ring.sv",
    "rtl/chan/mcs_chan_scan.sv",
    "rtl/chan/mcs_chan_select.sv",
    "rtl/chan/mcs_chan_status.sv",
    "rtl/chan/mcs_chan_table.sv",
    "rtl/chan/mcs_chan_vtime.sv",
    "rtl/chan/mcs_chan.sv",
    "rtl/top/mcs_top_pkg.sv",
    "rtl/top/mcs_fifo_reset.sv",
    "rtl/top/mcs_intake.sv",
    "rtl/top/mcs_link.sv",
    "rtl/top/mcs_queue_ram.sv",
    "rtl/top/mcs_queue.sv",
    "rtl/top/mcs_return_fifo.sv",
    "rtl/top/mcs_stamp.sv",
    "rtl/top/mcs_vc_ram.sv",
    "rtl/top/mcs_slice.sv",
    "rtl/top/mcs_top_regs.sv",
    "rtl/top/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ch0",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ch1",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ch2",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ch3",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ch4",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ch5",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ch6",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ch7",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ch0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcs_top_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "model/mcs_model_pkg.sv",
      "tb/mcs_backend.sv",
      "tb/mcs_link_driver.sv",
      "tb/mcs_ring_driver.sv",
      "tb/mcs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=release +charge",
      "+test=reset_core",
      "+test=reset_chan",
      "+test=reset_ring",
      "+test=held_chan",
      "+test=back_to_back",
      "+test=single_credit",
      "+test=bank_hold",
      "+test=miss_only",
      "+test=parity",
      "+test=row_starve"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "mcs_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcs_top_func.sdc",
      "constraints/mcs_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Capacity Memory Subsystem Development"
    ]
  }
}
