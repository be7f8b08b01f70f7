// Deadzone quantizer with a per-row step and sign-magnitude code bytes.
module fmc_quantizer (
  input  logic             clk,
  input  logic             reset,
  input  logic [4:0]       step,
  input  logic             early_valid,
  input  logic [2:0]       early_column,
  input  logic             in_valid,
  input  logic [5:0]       in_position,
  input  logic [7:0]       in_sign,
  input  logic [7:0][16:0] in_magnitude,
  output logic             out_valid,
  output logic [5:0]       out_position,
  output logic [4:0]       out_step,
  output logic [7:0][7:0]  out_code,
  output logic             busy          // a pixel is in either stage
);

  // ROW STEP
  // The step is taken one cycle before the row's first pixel enters, while the rate loop
  // may already hold the next row's step by the time the row's last pixel arrives. Every
  // coefficient has its own copy of the mantissa select, because one register would drive
  // about 900 loads.
  logic [4:0]      row_step;
  logic [7:0][3:0] row_mantissa;   // one-hot over 1024, 861, 724, 609

  always_ff @(posedge clk) begin
    if (early_valid && early_column == 3'd0) begin
      row_step     <= step;
      row_mantissa <= {8{4'b0001 << step[1:0]}};
    end
  end

  // STAGE 1 CARRY-SAVE PRODUCT
  // Each mantissa is written in signed digits (861 = 1024 - 128 - 32 - 4 + 1,
  // 724 = 512 + 256 - 64 + 16 + 4, 609 = 512 + 128 - 32 + 1), so the product takes five
  // rows. A negative term is the inverted row, and its +1 sits in the empty low bits of the
  // first row. The sixth row is the rounding constant 2^(s-2).
  function automatic logic [1:0][27:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {((a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0])), 1'b0};
  endfunction

  logic             product_valid;
  logic [5:0]       product_position;
  logic [4:0]       product_step;
  logic [7:0]       product_sign;
  logic [7:0][27:0] product_sum;
  logic [7:0][27:0] product_carry;
  logic [7:0][27:0] sum_next;
  logic [7:0][27:0] carry_next;
  logic [27:0]      rounding;

  assign rounding = 28'd1 << (11 + row_step[4:2]);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [27:0]      m;
      logic [5:0][27:0] row;
      logic [1:0][27:0] l1a, l1b, l2a, l3a;

      m = {11'd0, in_magnitude[c]};
      row[0] = ({28{row_mantissa[c][0]}} & (m << 10))
             | ({28{row_mantissa[c][1]}} & ((m << 10) | 28'd3))
             | ({28{row_mantissa[c][2] | row_mantissa[c][3]}} & ((m << 9) | 28'd1));
      row[1] = ({28{row_mantissa[c][1]}} & ~(m << 7))
             | ({28{row_mantissa[c][2]}} & (m << 8))
             | ({28{row_mantissa[c][3]}} & (m << 7));
      row[2] = ({28{row_mantissa[c][1] | row_mantissa[c][3]}} & ~(m << 5))
             | ({28{row_mantissa[c][2]}} & ~(m << 6));
      row[3] = ({28{row_mantissa[c][1]}} & ~(m << 2))
             | ({28{row_mantissa[c][2]}} & (m << 4))
             | ({28{row_mantissa[c][3]}} & m);
      row[4] = ({28{row_mantissa[c][1]}} & m)
             | ({28{row_mantissa[c][2]}} & (m << 2));
      row[5] = rounding;
      l1a = compress(row[0], row[1], row[2]);
      l1b = compress(row[3], row[4], row[5]);
      l2a = compress(l1a[0], l1a[1], l1b[0]);
      l3a = compress(l2a[0], l2a[1], l1b[1]);
      sum_next[c]   = l3a[0];
      carry_next[c] = l3a[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_position <= in_position;
      product_step     <= row_step;
      product_sign     <= in_sign;
      product_sum      <= sum_next;
      product_carry    <= carry_next;
    end
  end

  // STAGE 2 SHIFT AND CLAMP
  logic [7:0][27:0] rounded;
  logic [7:0][14:0] scaled;
  logic [7:0][6:0]  level;
  logic [7:0][7:0]  code_next;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rounded[c] = product_sum[c] + product_carry[c];
      scaled[c]  = 15'(rounded[c] >> (13 + product_step[4:2]));
      if (scaled[c] > 15'd127) begin
        level[c] = 7'd127;
      end else begin
        level[c] = scaled[c][6:0];
      end
      code_next[c] = {product_sign[c] && level[c] != 7'd0, level[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_position <= product_position;
      out_step     <= product_step;
      out_code     <= code_next;
    end
  end

  assign busy = product_valid || out_valid;

endmodule
