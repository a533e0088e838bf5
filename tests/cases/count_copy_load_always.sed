# ------------------------------------------------------------------
# count_copy_load_always.sed
# Counter copy destination loading the held value every cycle
# ------------------------------------------------------------------
/dst_count <= /d
/^endmodule/i\
  always_ff @(posedge clk_dst) begin\
    if (!rst_dst_n) begin\
      dst_count <= '0;\
    end else begin\
      dst_count <= src_hold;\
    end\
  end\

