// Row rate estimate and step index update.
module fmc_rate_loop (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [5:0]       in_position,
  input  logic [7:0][16:0] in_magnitude,
  input  logic [4:0]       budget_minus_one,
  input  logic             step_write,
  input  logic [4:0]       step_write_value,
  output logic [4:0]       step,
  output logic             step_update,
  output logic             busy
);

  // ROW MAGNITUDE
  // The largest bit length of a row equals the bit length of the OR of its magnitudes.
  logic [16:0] pixel_or;
  logic [16:0] row_or;
  logic [16:0] row_final_or;
  logic        row_end;
  logic [2:0]  row_end_row;
  logic        in_row_end;

  always_comb begin
    pixel_or = '0;
    for (int c = 0; c < 8; c++) begin
      pixel_or = pixel_or | in_magnitude[c];
    end
  end

  assign in_row_end = in_valid && in_position[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_or  <= '0;
      row_end <= 1'b0;
    end else begin
      row_end <= in_row_end;
      if (in_row_end) begin
        row_or <= '0;
      end else if (in_valid) begin
        row_or <= row_or | pixel_or;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_row_end) begin
      row_final_or <= row_or | pixel_or;
      row_end_row  <= in_position[5:3];
    end
  end

  // ROW COST
  logic [4:0] row_length;
  logic [5:0] plane_excess;
  logic [2:0] row_planes;
  logic [3:0] row_cost_next;
  logic [3:0] row_cost;
  logic [2:0] row_cost_row;
  logic [8:0] allowed;
  logic       row_cost_valid;

  always_comb begin
    row_length = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (row_final_or[b]) begin
        row_length = 5'(b + 1);
      end
    end
    plane_excess = {1'b0, row_length} - 6'd3 - {3'd0, step[4:2]};
    if (plane_excess[5]) begin
      row_planes = 3'd0;
    end else if (plane_excess > 6'd7) begin
      row_planes = 3'd7;
    end else begin
      row_planes = plane_excess[2:0];
    end
    row_cost_next = 4'd1 + {1'b0, row_planes} + {3'd0, row_end_row == 3'd0};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_cost_valid <= 1'b0;
    end else begin
      row_cost_valid <= row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      row_cost     <= row_cost_next;
      row_cost_row <= row_end_row;
      allowed      <= ({4'd0, budget_minus_one} + 9'd1) * ({6'd0, row_end_row} + 9'd1);
    end
  end

  // BUDGET COMPARE
  logic [6:0] tile_cost;
  logic [6:0] tile_cost_next;
  logic [9:0] spent;
  logic       step_up;
  logic       step_down;

  always_comb begin
    if (row_cost_row == 3'd0) begin
      tile_cost_next = {3'd0, row_cost};
    end else begin
      tile_cost_next = tile_cost + {3'd0, row_cost};
    end
    spent = {tile_cost_next, 3'b000};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_cost   <= '0;
      step_update <= 1'b0;
      step_up     <= 1'b0;
      step_down   <= 1'b0;
    end else begin
      step_update <= row_cost_valid;
      if (row_cost_valid) begin
        tile_cost <= tile_cost_next;
        step_up   <= spent > {1'b0, allowed};
        step_down <= spent < {1'b0, allowed};
      end
    end
  end

  // STEP INDEX
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 5'd0;
    end else if (step_write) begin
      step <= step_write_value;
    end else if (step_update) begin
      if (step_up && step != 5'd31) begin
        step <= step + 5'd1;
      end else if (step_down && step != 5'd0) begin
        step <= step - 5'd1;
      end
    end
  end

  assign busy = row_end || row_cost_valid || step_update;

endmodule
