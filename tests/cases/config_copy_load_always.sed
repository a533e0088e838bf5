# ------------------------------------------------------------------
# config_copy_load_always.sed
# Configuration copy destination loading the held word every cycle
# ------------------------------------------------------------------
/dst_data <= /d
/^endmodule/i\
  always_ff @(posedge clk_dst) begin\
    if (!rst_dst_n) begin\
      dst_data <= RESET_VALUE;\
    end else begin\
      dst_data <= src_hold;\
    end\
  end\

