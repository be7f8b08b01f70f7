// Tile offsets, index entries and burst addresses, computed ahead of the data.
module fmc_address (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit_restart,
  input  logic [35:0] base,

  output logic [2:0]  length_index,
  input  logic [3:0]  length_valid,
  input  logic [5:0]  length [4],
  output logic        length_release,

  output logic        tile_push,
  output logic [5:0]  tile_length [4],
  input  logic        tile_full,

  output logic        index_write,
  output logic [7:0]  index_address,
  output logic [31:0] index_data,

  output logic        burst_valid,
  output logic [35:0] burst_address,
  output logic [3:0]  burst_length,
  output logic        burst_last,
  output logic [7:0]  burst_tile,
  output logic        burst_plan,
  input  logic        burst_room,
  input  logic        burst_take
);

  typedef enum logic [2:0] {
    WAIT_TILE,
    SUM,
    OFFSET,
    PLAN,
    ISSUE
  } state_t;

  state_t      state;
  logic [5:0]  captured [4];
  logic [7:0]  sum;
  logic [7:0]  words;
  logic [7:0]  tile_number;
  logic [23:0] offset;
  logic [35:0] address;
  logic [6:0]  beats_left;
  logic [4:0]  planned;

  logic [6:0]  beats;
  logic [8:0]  to_boundary;
  logic [4:0]  burst_beats;
  logic        start;
  logic        issue;
  logic        final_burst;

  // TILE LENGTHS
  assign start = (state == WAIT_TILE) & (length_valid == 4'hF) & ~tile_full;
  assign length_release = start;
  assign tile_push = start;
  assign tile_length = length;

  always_ff @(posedge clk) begin
    if (start) begin
      captured <= length;
    end
    if (state == SUM) begin
      words <= sum;
      beats <= sum[7:1] + {6'd0, sum[0]};
    end
  end

  assign sum = {2'd0, captured[0]} + {2'd0, captured[1]} + {2'd0, captured[2]} + {2'd0, captured[3]};

  // INDEX ENTRY
  assign index_write = state == OFFSET;
  assign index_address = tile_number;
  assign index_data = {words, offset};

  // BURST SPLIT
  assign to_boundary = 9'd256 - {1'b0, address[7:0]};

  always_comb begin
    burst_beats = 5'd16;
    if (beats_left < {2'd0, burst_beats}) begin
      burst_beats = beats_left[4:0];
    end
    if (to_boundary < {4'd0, burst_beats}) begin
      burst_beats = to_boundary[4:0];
    end
  end

  assign issue = (state == ISSUE) & ~burst_valid & burst_room;
  assign final_burst = {2'd0, planned} == beats_left;
  assign burst_plan = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_TILE;
      tile_number <= 8'd0;
      offset <= 24'd0;
      length_index <= 3'd0;
      burst_valid <= 1'b0;
    end else begin
      if (burst_take) begin
        burst_valid <= 1'b0;
      end
      case (state)
        WAIT_TILE: begin
          if (start) begin
            state <= SUM;
            length_index <= length_index + 3'd1;
          end
        end
        SUM: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= PLAN;
          offset <= offset + {17'd0, beats};
        end
        PLAN: begin
          state <= ISSUE;
        end
        default: begin
          if (issue) begin
            burst_valid <= 1'b1;
            if (final_burst) begin
              state <= WAIT_TILE;
              tile_number <= tile_number + 8'd1;
            end else begin
              state <= PLAN;
            end
          end
        end
      endcase
      if (commit_restart) begin
        tile_number <= 8'd0;
        offset <= 24'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == OFFSET) begin
      address <= base + {12'd0, offset};
      beats_left <= beats;
    end else if (issue) begin
      address <= address + {31'd0, planned};
      beats_left <= beats_left - {2'd0, planned};
    end
    if (state == PLAN) begin
      planned <= burst_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      burst_address <= address;
      burst_length <= planned[3:0] - 4'd1;
      burst_last <= final_burst;
      burst_tile <= tile_number;
    end
  end

endmodule
