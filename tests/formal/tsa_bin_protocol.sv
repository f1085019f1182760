// ============================================================================
// tsa_bin_protocol.sv : bin stream rules of the transform output
// ============================================================================

module tsa_bin_protocol #(
  parameter bit ASSUME = 1'b0
) (
  input logic       clk,
  input logic       reset_n,
  input logic       flush,
  input logic       bin_valid,
  input logic [7:0] bin_index,
  input logic       bin_first,
  input logic       bin_last
);

  logic       started = 1'b0;
  logic       past_reset_n;
  logic       past_flush;
  logic       past_valid;
  logic       past_last;
  logic [7:0] past_index;

  logic       first_rule;
  logic       last_rule;
  logic       reset_rule;
  logic       end_rule;
  logic       step_rule;
  logic       hold_rule;

  // Previous cycle
  always_ff @(posedge clk) begin
    started      <= 1'b1;
    past_reset_n <= reset_n;
    past_flush   <= flush;
    past_valid   <= bin_valid;
    past_last    <= bin_last;
    past_index   <= bin_index;
  end

  // Rules
  assign first_rule = bin_first == (bin_valid && bin_index == 8'd0);
  assign last_rule  = bin_last == (bin_valid && bin_index == 8'd255);
  assign reset_rule = reset_n || !bin_valid;
  assign end_rule   = !started || (past_reset_n && !past_flush) || !bin_valid;
  assign step_rule  = !started || !bin_valid || bin_index == 8'd0
                   || (past_valid && bin_index == past_index + 8'd1);
  assign hold_rule  = !started || !(past_reset_n && reset_n && past_valid && !past_last && !past_flush)
                   || bin_valid;

  if (ASSUME) begin : g_assume
    always_comb begin
      first_assumed: assume (first_rule);
      last_assumed:  assume (last_rule);
      reset_assumed: assume (reset_rule);
      end_assumed:   assume (end_rule);
      step_assumed:  assume (step_rule);
      hold_assumed:  assume (hold_rule);
    end
  end else begin : g_assert
    always_comb begin
      first_checked: assert (first_rule);
      last_checked:  assert (last_rule);
      reset_checked: assert (reset_rule);
      end_checked:   assert (end_rule);
      step_checked:  assert (step_rule);
      hold_checked:  assert (hold_rule);
    end
  end

endmodule
