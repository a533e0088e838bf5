// ------------------------------------------------------------------
// mcs_top_tb_skew.f
// Top-level testbench with the skewed synchronizer model
// ------------------------------------------------------------------

// Simulator options. The kit's timing blocks are not simulated, and the
// RTL takes the bench's time unit.
--timescale 1ns/1ps
-Wno-SPECIFYIGN

// Kit cells behind the wrappers
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

// Shared wrappers and ring logic, with the synchronizer model in place
// of the RTL one
tb/mcs_sync_skew.sv
rtl/common/mcs_reset_sync.sv
rtl/common/mcs_clock_gate.sv
rtl/common/mcs_clock_mux.sv
rtl/common/mcs_ring_node.sv
rtl/common/mcs_cfg_cdc.sv
rtl/common/mcs_count_cdc.sv

// Partition
rtl/chan/mcs_chan_pkg.sv
rtl/chan/mcs_chan_busy.sv
rtl/chan/mcs_chan_candidate.sv
rtl/chan/mcs_chan_clock_forward.sv
rtl/chan/mcs_chan_credit.sv
rtl/chan/mcs_chan_intake.sv
rtl/chan/mcs_chan_lane.sv
rtl/chan/mcs_chan_min_tree.sv
rtl/chan/mcs_chan_release.sv
rtl/chan/mcs_chan_return.sv
rtl/chan/mcs_chan_ring.sv
rtl/chan/mcs_chan_scan.sv
rtl/chan/mcs_chan_select.sv
rtl/chan/mcs_chan_status.sv
rtl/chan/mcs_chan_table.sv
rtl/chan/mcs_chan_vtime.sv
rtl/chan/mcs_chan.sv

// Top
rtl/top/mcs_top_pkg.sv
rtl/top/mcs_fifo_reset.sv
rtl/top/mcs_intake.sv
rtl/top/mcs_link.sv
rtl/top/mcs_queue_ram.sv
rtl/top/mcs_queue.sv
rtl/top/mcs_return_fifo.sv
rtl/top/mcs_stamp.sv
rtl/top/mcs_vc_ram.sv
rtl/top/mcs_slice.sv
rtl/top/mcs_top_regs.sv
rtl/top/mcs_top.sv

// Macro models
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv

// Reference model and bench
model/mcs_model_pkg.sv
tb/mcs_backend.sv
tb/mcs_link_driver.sv
tb/mcs_ring_driver.sv
tb/mcs_top_tb.sv
