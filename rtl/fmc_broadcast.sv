// Two-stage broadcast of the pixel bus to the four slice lanes.
module fmc_broadcast (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  input  logic         issue_last,
  input  logic [255:0] issue_data,

  output logic [3:0]   pix_valid,
  output logic [3:0]   pix_last,
  output logic [255:0] pix_data
);

  // Every lane has its own valid and last flops, so each copy can be placed beside its lane.
  logic [3:0]   stage_valid;
  logic [3:0]   stage_last;
  logic [255:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_last <= 4'd0;
      pix_valid <= 4'd0;
      pix_last <= 4'd0;
    end else begin
      stage_valid <= {4{issue_valid}};
      stage_last <= {4{issue_last}};
      pix_valid <= stage_valid;
      pix_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= issue_data;
    pix_data <= stage_data;
  end

endmodule
