// Slice tile credits, admission credit check and the sequencer sideband.
module fmc_sideband (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] tile_credit,
  input  logic       admit,
  output logic       credit_ok,

  input  logic       tile_done,
  input  logic [7:0] tile_done_id,

  output logic       seq_tile_done,
  output logic [7:0] seq_tile_id,
  output logic       seq_credit
);

  // CREDIT PULSES
  logic [3:0] credit_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 4'd0;
    end else begin
      credit_pulse <= tile_credit;
    end
  end

  // SLICE CREDITS
  // Each slice starts with two free tile buffers.
  logic [1:0] available [4];
  logic [1:0] returned [4];
  logic [3:0] has_returned;
  logic       all_returned;

  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign has_returned[s] = returned[s] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        available[s] <= 2'd2;
        returned[s] <= 2'd0;
      end else begin
        available[s] <= available[s] + {1'b0, credit_pulse[s]} - {1'b0, admit};
        returned[s] <= returned[s] + {1'b0, credit_pulse[s]} - {1'b0, all_returned};
      end
    end
  end

  assign all_returned = &has_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
      seq_credit <= 1'b0;
      seq_tile_done <= 1'b0;
      seq_tile_id <= 8'd0;
    end else begin
      credit_ok <= (available[0] != 2'd0) & (available[1] != 2'd0) & (available[2] != 2'd0) & (available[3] != 2'd0);
      seq_credit <= all_returned;
      seq_tile_done <= tile_done;
      seq_tile_id <= tile_done_id;
    end
  end

endmodule
