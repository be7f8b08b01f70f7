// Merge of the four drain FIFOs into 16-byte beats in tile and slice order.
module fmc_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_push,
  input  logic [5:0]   tile_length [4],
  output logic         tile_full,

  input  logic [3:0]   word_written,
  output logic [1:0]   read_count [4],
  output logic [1:0]   read_enable [4],
  output logic [5:0]   read_address [4][2],
  input  logic [63:0]  read_data [4][2],

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_odd,
  input  logic         beat_pop
);

  localparam int BEAT_DEPTH = 4;

  // TILE QUEUE
  logic [5:0] queue_length [8][4];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic       queue_pop;

  assign tile_full = queue_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (tile_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, tile_push} - {3'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_push) begin
      queue_length[queue_write] <= tile_length;
    end
  end

  // FIFO OCCUPANCY
  logic [7:0] occupancy [4];
  logic [6:0] read_pointer [4];
  logic [3:0] has_one;
  logic [3:0] has_two;
  logic [1:0] take_count [4];

  for (genvar s = 0; s < 4; s++) begin : g_occupancy
    assign has_one[s] = occupancy[s] != 8'd0;
    assign has_two[s] = occupancy[s][7:1] != 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy[s] <= 8'd0;
        read_pointer[s] <= 7'd0;
      end else begin
        occupancy[s] <= occupancy[s] + {7'd0, word_written[s]} - {6'd0, take_count[s]};
        read_pointer[s] <= read_pointer[s] + {5'd0, take_count[s]};
      end
    end
  end

  // SCHEDULER
  logic       current_valid;
  logic [1:0] current_slice;
  logic [5:0] current_remaining;
  logic [5:0] current_length [4];
  logic [2:0] beats_in_flight;
  logic       space;

  logic [1:0] next_slice;
  logic [5:0] next_remaining;
  logic [1:0] after_slice;
  logic       issue;
  logic       tile_end;
  logic       split;
  logic       odd;
  logic [1:0] following_slice;
  logic [5:0] following_remaining;

  logic       started;
  logic       whole_tile;

  // A tile starts only once all four of its streams are in the FIFOs, so the first slice
  // filling at one word per cycle cannot open gaps in the beat stream.
  always_comb begin
    whole_tile = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (occupancy[s] < {2'd0, current_length[s]}) begin
        whole_tile = 1'b0;
      end
    end
  end

  assign space = beats_in_flight < BEAT_DEPTH[2:0];
  assign next_slice = current_slice + 2'd1;
  assign after_slice = current_slice + 2'd2;
  assign next_remaining = current_length[next_slice] - 6'd1;

  always_comb begin
    issue = 1'b0;
    tile_end = 1'b0;
    split = 1'b0;
    odd = 1'b0;
    following_slice = current_slice;
    following_remaining = current_remaining;
    for (int s = 0; s < 4; s++) begin
      take_count[s] = 2'd0;
    end

    if (current_valid && space && (started || whole_tile)) begin
      if (current_remaining != 6'd1) begin
        // two words from the current slice
        if (has_two[current_slice]) begin
          issue = 1'b1;
          take_count[current_slice] = 2'd2;
          following_remaining = current_remaining - 6'd2;
          if (current_remaining == 6'd2) begin
            if (current_slice == 2'd3) begin
              tile_end = 1'b1;
            end else begin
              following_slice = next_slice;
              following_remaining = current_length[next_slice];
            end
          end
        end
      end else if (current_slice != 2'd3) begin
        // last word of this slice and first word of the next one
        if (has_one[current_slice] && has_one[next_slice]) begin
          issue = 1'b1;
          split = 1'b1;
          take_count[current_slice] = 2'd1;
          take_count[next_slice] = 2'd1;
          following_slice = next_slice;
          following_remaining = next_remaining;
          if (next_remaining == 6'd0) begin
            if (next_slice == 2'd3) begin
              tile_end = 1'b1;
            end else begin
              following_slice = after_slice;
              following_remaining = current_length[after_slice];
            end
          end
        end
      end else begin
        // odd last word of the tile
        if (has_one[3]) begin
          issue = 1'b1;
          odd = 1'b1;
          take_count[3] = 2'd1;
          tile_end = 1'b1;
        end
      end
    end
  end

  assign queue_pop = (queue_count != 4'd0) & (~current_valid | tile_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (queue_pop || tile_end) begin
      started <= 1'b0;
    end else if (issue) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slice <= 2'd0;
      current_remaining <= 6'd0;
    end else if (queue_pop) begin
      current_valid <= 1'b1;
      current_slice <= 2'd0;
      current_remaining <= queue_length[queue_read][0];
    end else if (tile_end) begin
      current_valid <= 1'b0;
    end else if (issue) begin
      current_slice <= following_slice;
      current_remaining <= following_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_length <= queue_length[queue_read];
    end
  end

  // READ COMMAND
  logic [2:0] low_select;
  logic [2:0] high_select;
  logic       first_bank;
  logic       second_bank;

  assign first_bank = read_pointer[current_slice][0];
  assign second_bank = read_pointer[next_slice][0];

  always_comb begin
    low_select = {current_slice, first_bank};
    if (split) begin
      high_select = {next_slice, second_bank};
    end else begin
      high_select = {current_slice, ~first_bank};
    end
  end

  logic       command_valid;
  logic       command_odd;
  logic [2:0] command_low;
  logic [2:0] command_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        read_enable[s] <= 2'b00;
        read_count[s] <= 2'd0;
      end
    end else begin
      command_valid <= issue;
      for (int s = 0; s < 4; s++) begin
        read_count[s] <= take_count[s];
        for (int bank = 0; bank < 2; bank++) begin
          read_enable[s][bank] <= (take_count[s] == 2'd2) | ((take_count[s] == 2'd1) & (read_pointer[s][0] == bank[0]));
        end
      end
    end
  end

  // Addresses load every cycle with the enable deciding the read, so they need no reset.
  always_ff @(posedge clk) begin
    command_odd <= odd;
    command_low <= low_select;
    command_high <= high_select;
    for (int s = 0; s < 4; s++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank == 0) begin
          read_address[s][bank] <= read_pointer[s][6:1] + {5'd0, read_pointer[s][0]};
        end else begin
          read_address[s][bank] <= read_pointer[s][6:1];
        end
      end
    end
  end

  // BEAT ASSEMBLY
  logic         data_valid;
  logic         data_odd;
  logic [2:0]   data_low;
  logic [2:0]   data_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_odd <= command_odd;
    data_low <= command_low;
    data_high <= command_high;
  end

  logic [63:0] low_word;
  logic [63:0] high_word;

  assign low_word = read_data[data_low[2:1]][data_low[0]];
  assign high_word = data_odd ? 64'd0 : read_data[data_high[2:1]][data_high[0]];

  // BEAT QUEUE
  logic [127:0] beat_store [BEAT_DEPTH];
  logic         odd_store [BEAT_DEPTH];
  logic [1:0]   beat_write;
  logic [1:0]   beat_read;
  logic [2:0]   beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 3'd0;
      beats_in_flight <= 3'd0;
    end else begin
      if (data_valid) begin
        beat_write <= beat_write + 2'd1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count + {2'd0, data_valid} - {2'd0, beat_pop};
      beats_in_flight <= beats_in_flight + {2'd0, issue} - {2'd0, beat_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      beat_store[beat_write] <= {high_word, low_word};
      odd_store[beat_write] <= data_odd;
    end
  end

  assign beat_valid = beat_count != 3'd0;
  assign beat_data = beat_store[beat_read];
  assign beat_odd = odd_store[beat_read];

endmodule
