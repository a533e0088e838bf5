{
  "top": "mcs_chan",
  "files": [
    "build/mcs_chan_eco/src/rtl/common/mcs_sync.sv",
    "build/mcs_chan_eco/src/rtl/common/mcs_reset_sync.sv",
    "build/mcs_chan_eco/src/rtl/common/mcs_clock_gate.sv",
    "build/mcs_chan_eco/src/rtl/common/mcs_clock_mux.sv",
    "build/mcs_chan_eco/src/rtl/common/mcs_ring_node.sv",
    "build/mcs_chan_eco/src/rtl/common/mcs_cfg_cdc.sv",
    "build/mcs_chan_eco/src/rtl/common/mcs_count_cdc.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_pkg.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_busy.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_candidate.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_clock_forward.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_credit.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_intake.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_lane.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_min_tree.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_release.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_return.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_ring.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_scan.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_select.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_status.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_table.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan_vtime.sv",
    "build/mcs_chan_eco/src/rtl/chan/mcs_chan.sv"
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
      "build/mcs_chan_eco/src/rtl/top/mcs_top_pkg.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_fifo_reset.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_intake.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_link.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_queue_ram.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_queue.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_return_fifo.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_stamp.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_vc_ram.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_slice.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_top_regs.sv",
      "build/mcs_chan_eco/src/rtl/top/mcs_top.sv",
      "build/mcs_chan_eco/src/tb/macros/fakeram_256x128.sv",
      "build/mcs_chan_eco/src/tb/macros/fakeregfile_128x64.sv",
      "build/mcs_chan_eco/src/model/mcs_model_pkg.sv",
      "build/mcs_chan_eco/src/tb/mcs_backend.sv",
      "build/mcs_chan_eco/src/tb/mcs_link_driver.sv",
      "build/mcs_chan_eco/src/tb/mcs_ring_driver.sv",
      "build/mcs_chan_eco/src/tb/mcs_top_tb.sv"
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
  "model": "build/mcs_chan_eco/src/model/mcs_model_pkg.sv",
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
