// Row-to-plane corner turn into the ping-pong tile buffers.
module fmc_corner_turn (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [5:0]          in_position,
  input  logic [4:0]          in_step,
  input  logic [7:0][7:0]     in_code,
  output logic                write_enable,
  output logic                write_buffer,
  output logic [6:0]          write_address,
  output logic [63:0]         write_data,
  output logic                tile_written,   // with the last plane write of a tile
  output logic [1:0][39:0]    tile_steps,
  output logic [1:0][2:0]     tile_top,
  output logic                busy
);

  logic       row_end;
  logic       tile_end;
  logic       fill_buffer;

  assign row_end  = in_valid && in_position[2:0] == 3'd7;
  assign tile_end = row_end && in_position[5:3] == 3'd7;

  // COLLECT ROW
  logic [6:0][63:0] collect_row;

  for (genvar column = 0; column < 7; column++) begin : g_collect
    logic        column_clk;
    logic [63:0] column_value;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (in_valid && in_position[2:0] == column)),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_value <= in_code;
    end

    assign collect_row[column] = column_value;
  end

  // HOLD ROW
  // The whole row moves here at its last pixel, because the next row starts filling the
  // collect register while the eight plane words are still being written.
  logic [7:0][7:0][7:0] hold_row;
  logic                 hold_clk;

  fmc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (reset || row_end),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row <= {in_code, collect_row};
  end

  // PLANE WRITES
  logic       writing;
  logic [2:0] write_plane;
  logic [2:0] write_row;
  logic       write_tile_end;
  logic       write_target;
  logic [63:0] plane_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing     <= 1'b0;
      write_plane <= 3'd0;
    end else if (row_end) begin
      writing     <= 1'b1;
      write_plane <= 3'd0;
    end else if (writing) begin
      writing     <= write_plane != 3'd7;
      write_plane <= write_plane + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      write_row      <= in_position[5:3];
      write_tile_end <= tile_end;
      write_target   <= fill_buffer;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int o = 0; o < 8; o++) begin
        plane_word[8*c + o] = hold_row[c][o][write_plane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      tile_written <= 1'b0;
    end else begin
      write_enable <= writing;
      tile_written <= writing && write_plane == 3'd7 && write_tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      write_buffer  <= write_target;
      write_address <= {1'b0, write_plane, write_row};
      write_data    <= plane_word;
    end
  end

  // TOP PLANE AND ROW STEPS
  logic [6:0] tile_levels;
  logic [6:0] pixel_levels;
  logic [6:0] final_levels;
  logic [2:0] top_plane;

  always_comb begin
    pixel_levels = '0;
    for (int o = 0; o < 8; o++) begin
      pixel_levels = pixel_levels | in_code[o][6:0];
    end
    final_levels = tile_levels | pixel_levels;
    top_plane = 3'd0;
    for (int b = 1; b < 7; b++) begin
      if (final_levels[b]) begin
        top_plane = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_levels <= '0;
      fill_buffer <= 1'b0;
    end else if (tile_end) begin
      tile_levels <= '0;
      fill_buffer <= !fill_buffer;
    end else if (in_valid) begin
      tile_levels <= final_levels;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int row = 0; row < 8; row++) begin
        if (row_end && fill_buffer == buffer[0] && in_position[5:3] == row[2:0]) begin
          tile_steps[buffer][5*row +: 5] <= in_step;
        end
      end
    end
    if (tile_end) begin
      tile_top[fill_buffer] <= top_plane;
    end
  end

  assign busy = writing || write_enable;

endmodule
