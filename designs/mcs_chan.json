{
  "top": "mcs_chan",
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
    "rtl/chan/mcs_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcs_top_tb",
    "files": [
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
      "rtl/top/mcs_top.sv",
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
      "+test=workload +level=chan",
      "+test=release +level=chan",
      "+test=reset_core +level=chan",
      "+test=reset_chan +level=chan",
      "+test=reset_ring +level=chan",
      "+test=held_chan +level=chan",
      "+test=back_to_back +level=chan",
      "+test=single_credit +level=chan",
      "+test=bank_hold +level=chan",
      "+test=miss_only +level=chan",
      "+test=parity +level=chan",
      "+test=row_starve +level=chan"
    ],
    "instance": "dut.u_chan0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mcs_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mcs_chan.tcl",
    "sdc": [
      "constraints/mcs_chan_func.sdc",
      "constraints/mcs_chan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Capacity Memory Subsystem Development"
    ]
  }
}
