// Registered transport of one slice's packed words east and of its word credits west.
module fmc_drain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pk_valid,
  input  logic [63:0] pk_data,
  input  logic        pk_last,
  output logic        pk_credit,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_credit
);

  logic        stage_valid;
  logic        stage_last;
  logic [63:0] stage_data;
  logic        credit_stage;

  // PACKED WORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      stage_valid <= pk_valid;
      stage_last <= pk_last;
      word_valid <= stage_valid;
      word_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= pk_data;
    word_data <= stage_data;
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage <= 1'b0;
      pk_credit <= 1'b0;
    end else begin
      credit_stage <= word_credit;
      pk_credit <= credit_stage;
    end
  end

endmodule
