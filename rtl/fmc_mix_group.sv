// One mixing group: a 4x4 INT8 matrix applied through partial-product tables.
module fmc_mix_group (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   weight_write,
  input  logic [1:0]             weight_row,
  input  logic [31:0]            weight_data,
  input  logic                   rebuild_active,
  input  logic [3:0]             rebuild_index,
  input  logic [2:0]             stage_valid,   // valid at the input register and mixing stages 1 and 2
  input  logic [31:0]            pixel,         // four signed channels
  output logic [3:0][17:0]       coefficient
);

  // WEIGHT ROWS
  // Every gate enable in the slice includes reset, so that gated registers see the reset edges.
  logic [3:0][31:0] weight;
  logic [31:0]      weight_next;

  assign weight_next = reset ? 32'd0 : weight_data;

  for (genvar row = 0; row < 4; row++) begin : g_weight
    logic        row_clk;
    logic [31:0] row_value;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (weight_write && weight_row == row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= weight_next;
    end

    assign weight[row] = row_value;
  end

  // TABLE BUILD
  // Entry a of output i holds the sum of the weights W[i][j] whose bit j of a is set. The
  // sum takes two registered steps, so entry a is written two cycles after its index.
  logic [3:0][1:0][8:0] half_sum;
  logic [3:0][1:0][8:0] half_sum_q;
  logic [3:0][9:0]      entry_sum_q;
  logic [1:0][3:0]      entry_index_q;
  logic [1:0]           entry_write_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < 2; h++) begin
        half_sum[i][h] = 9'd0;
        if (rebuild_index[2*h]) begin
          half_sum[i][h] = half_sum[i][h] + {weight[i][16*h+7], weight[i][16*h +: 8]};
        end
        if (rebuild_index[2*h+1]) begin
          half_sum[i][h] = half_sum[i][h] + {weight[i][16*h+15], weight[i][16*h+8 +: 8]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_sum_q    <= '0;
      entry_sum_q   <= '0;
      entry_write_q <= 2'b00;
    end else begin
      half_sum_q    <= half_sum;
      entry_write_q <= {entry_write_q[0], rebuild_active};
      for (int i = 0; i < 4; i++) begin
        entry_sum_q[i] <= {half_sum_q[i][0][8], half_sum_q[i][0]} + {half_sum_q[i][1][8], half_sum_q[i][1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_index_q <= {entry_index_q[0], rebuild_index};
  end

  // TABLE ENTRIES
  // Entry 0 is the empty subset and stays a constant zero.
  logic [15:0][3:0][9:0] table_value;

  assign table_value[0] = '0;

  for (genvar entry = 1; entry < 16; entry++) begin : g_entry
    logic            entry_clk;
    logic [3:0][9:0] entry_value;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (entry_write_q[1] && entry_index_q[1] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_sum_q;
    end

    assign table_value[entry] = entry_value;
  end

  // STAGE 1 LOOKUP
  logic [3:0][7:0][9:0] partial;
  logic [3:0][7:0][9:0] partial_q;
  logic                 stage1_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 8; t++) begin
        partial[i][t] = table_value[{pixel[24 + t], pixel[16 + t], pixel[8 + t], pixel[t]}][i];
      end
    end
  end

  fmc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (reset || stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    partial_q <= partial;
  end

  // STAGE 2 CARRY-SAVE TREE
  // Bit position 7 carries weight -128. Its row is inverted and the missing +128 goes in a
  // constant row, so nine rows reduce to three in three levels of 3:2 compressors.
  function automatic logic [1:0][17:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {((a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0])), 1'b0};
  endfunction

  logic [3:0][2:0][17:0] tree_rows;
  logic [3:0][2:0][17:0] tree_q;
  logic                  stage2_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [8:0][17:0] row;
      logic [1:0][17:0] l1a, l1b, l1c, l2a, l2b, l3a;

      for (int t = 0; t < 7; t++) begin
        row[t] = {{8{partial_q[i][t][9]}}, partial_q[i][t]} << t;
      end
      row[7] = (~{{8{partial_q[i][7][9]}}, partial_q[i][7]}) << 7;
      row[8] = 18'h00080;
      l1a = compress(row[0], row[1], row[2]);
      l1b = compress(row[3], row[4], row[5]);
      l1c = compress(row[6], row[7], row[8]);
      l2a = compress(l1a[0], l1a[1], l1b[0]);
      l2b = compress(l1b[1], l1c[0], l1c[1]);
      l3a = compress(l2a[0], l2a[1], l2b[0]);
      tree_rows[i] = {l2b[1], l3a[1], l3a[0]};
    end
  end

  fmc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (reset || stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    tree_q <= tree_rows;
  end

  // STAGE 3 COEFFICIENTS
  logic [3:0][17:0] coefficient_sum;
  logic             stage3_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0][17:0] last;

      last = compress(tree_q[i][0], tree_q[i][1], tree_q[i][2]);
      coefficient_sum[i] = last[0] + last[1];
    end
  end

  fmc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (reset || stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    coefficient <= coefficient_sum;
  end

endmodule
