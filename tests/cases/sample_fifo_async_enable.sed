# The sample FIFO's write enable input_valid cleared asynchronously by the
# sample-side reset, as its memory and pointers must never see it
/^    input_valid <= s_axis_tvalid && s_axis_tready;$/c\
  end\
\
  always_ff @(posedge clk_ddc or negedge ddc_reset_n) begin\
    if (!ddc_reset_n) begin\
      input_valid <= 1'b0;\
    end else begin\
      input_valid <= s_axis_tvalid && s_axis_tready;\
    end
