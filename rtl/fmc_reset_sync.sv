// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module fmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // TEST BYPASS
  // Kit cells, kept through synthesis, so that the raw reset reaches nothing but the
  // synchronizer while test_mode is low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (second),
    .Y  (rst_n_out)
  );

endmodule
