// Magnitude split and fixed row delay between the mixing output and the quantizer.
module fmc_row_delay (
  input  logic                clk,
  input  logic                reset,
  input  logic                in_valid,
  input  logic [5:0]          in_position,
  input  logic [7:0][17:0]    in_coefficient,
  output logic                magnitude_valid,
  output logic [5:0]          magnitude_position,
  output logic [7:0][16:0]    magnitude,
  output logic                early_valid,      // one stage ahead of the output
  output logic [2:0]          early_column,
  output logic                out_valid,
  output logic [5:0]          out_position,
  output logic [7:0]          out_sign,
  output logic [7:0][16:0]    out_magnitude,
  output logic                busy              // a pixel is in the line
);

  localparam int DEPTH = 6;

  // SIGN AND MAGNITUDE
  logic [7:0]       sign_next;
  logic [7:0][16:0] magnitude_next;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      sign_next[c] = in_coefficient[c][17];
      if (in_coefficient[c][17]) begin
        magnitude_next[c] = 17'(-in_coefficient[c]);
      end else begin
        magnitude_next[c] = in_coefficient[c][16:0];
      end
    end
  end

  // DELAY LINE
  // The line shifts every cycle, bubbles included, so the rate loop sees a fixed distance.
  logic [DEPTH-1:0]            valid_line;
  logic [DEPTH-1:0][5:0]       position_line;
  logic [DEPTH-1:0][7:0]       sign_line;
  logic [DEPTH-1:0][7:0][16:0] magnitude_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    position_line  <= {position_line[DEPTH-2:0], in_position};
    sign_line      <= {sign_line[DEPTH-2:0], sign_next};
    magnitude_line <= {magnitude_line[DEPTH-2:0], magnitude_next};
  end

  // TAPS
  assign magnitude_valid    = valid_line[0];
  assign magnitude_position = position_line[0];
  assign magnitude          = magnitude_line[0];

  assign early_valid    = valid_line[DEPTH-2];
  assign early_column = position_line[DEPTH-2][2:0];

  assign out_valid     = valid_line[DEPTH-1];
  assign out_position  = position_line[DEPTH-1];
  assign out_sign      = sign_line[DEPTH-1];
  assign out_magnitude = magnitude_line[DEPTH-1];

  assign busy = valid_line != '0;

endmodule
