// Tile drain: header, sign plane and magnitude planes cut at the budget, against word credits.
module fmc_packer (
  input  logic             clk,
  input  logic             reset,
  input  logic             tile_written,
  input  logic [1:0][39:0] tile_steps,
  input  logic [1:0][2:0]  tile_top,
  input  logic [4:0]       budget_minus_one,
  input  logic             word_credit,
  output logic [1:0]       read_enable,
  output logic [6:0]       read_address,
  input  logic [1:0][63:0] read_data,
  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic             out_last,
  output logic             tile_freed,
  output logic             busy
);

  // BUFFER STATE
  logic [1:0] buffer_full;
  logic       fill_pointer;
  logic       drain_pointer;
  logic       draining;
  logic       issue_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= 1'b0;
    end else if (tile_written) begin
      fill_pointer <= !fill_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (tile_written && fill_pointer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (issue_last && drain_pointer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // WORD CREDITS
  logic [7:0] credits;
  logic       issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 8'd128;
    end else if (word_credit && !issue) begin
      credits <= credits + 8'd1;
    end else if (issue && !word_credit) begin
      credits <= credits - 8'd1;
    end
  end

  // DRAIN SEQUENCE
  // Words run header, sign plane 7, then planes T down to 0, each plane as rows 0 to 7.
  logic [5:0]  word_index;
  logic [5:0]  word_count;
  logic [5:0]  word_count_next;
  logic [2:0]  drain_top;
  logic [2:0]  drain_plane;
  logic [2:0]  drain_row;
  logic        header_pending;
  logic [63:0] header_word;
  logic        start;

  assign start = !draining && buffer_full[drain_pointer];
  assign issue = draining && credits != 8'd0;
  assign issue_last = issue && word_index == word_count - 6'd1;

  logic [6:0] uncut_length;
  logic [6:0] budget_words;

  always_comb begin
    uncut_length = {1'b0, tile_top[drain_pointer], 3'b000} + 7'd17;
    budget_words = {2'd0, budget_minus_one} + 7'd1;
    if (uncut_length > budget_words) begin
      word_count_next = budget_words[5:0];
    end else begin
      word_count_next = uncut_length[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      draining      <= 1'b0;
      drain_pointer <= 1'b0;
    end else if (start) begin
      draining <= 1'b1;
    end else if (issue_last) begin
      draining      <= 1'b0;
      drain_pointer <= !drain_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_index     <= 6'd0;
      word_count     <= word_count_next;
      drain_top      <= tile_top[drain_pointer];
      drain_plane    <= 3'd7;
      drain_row      <= 3'd0;
      header_pending <= 1'b1;
      header_word    <= {9'd0, 1'b0, word_count_next, 5'd0, tile_top[drain_pointer], tile_steps[drain_pointer]};
    end else if (issue) begin
      word_index     <= word_index + 6'd1;
      header_pending <= 1'b0;
      if (!header_pending) begin
        drain_row <= drain_row + 3'd1;
        if (drain_row == 3'd7) begin
          drain_plane <= drain_plane == 3'd7 ? drain_top : drain_plane - 3'd1;
        end
      end
    end
  end

  // READ ISSUE
  logic issue_header;
  logic issue_buffer;
  logic issue_valid;
  logic issue_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      read_enable <= 2'b00;
      tile_freed  <= 1'b0;
    end else begin
      issue_valid    <= issue;
      read_enable[0] <= issue && !header_pending && !drain_pointer;
      read_enable[1] <= issue && !header_pending && drain_pointer;
      tile_freed     <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_header <= header_pending;
      issue_buffer <= drain_pointer;
      issue_end    <= issue_last;
      read_address <= {1'b0, drain_plane, drain_row};
    end
  end

  // READ RETURN
  logic read_valid;
  logic read_header;
  logic read_buffer;
  logic read_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_header <= issue_header;
      read_buffer <= issue_buffer;
      read_end    <= issue_end;
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data  <= 64'd0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= read_valid;
      if (read_valid) begin
        out_data <= read_header ? header_word : read_data[read_buffer];
        out_last <= read_end;
      end
    end
  end

  assign busy = draining || buffer_full != 2'b00 || issue_valid || read_valid || out_valid;

endmodule
