// Drain FIFO of one slice, 128 words alternating between two register files.
module fmc_drain_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_credit,

  input  logic [2:0]  length_index,
  output logic        length_valid,
  output logic [5:0]  length,
  input  logic        length_release,

  input  logic [1:0]  read_count,
  input  logic [1:0]  read_enable,
  input  logic [5:0]  read_address [2],
  output logic [63:0] read_data [2]
);

  // WRITE SIDE
  logic [6:0] write_pointer;
  logic       expect_header;
  logic [2:0] header_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      expect_header <= 1'b1;
      header_index <= 3'd0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + 7'd1;
      expect_header <= word_last;
      if (expect_header) begin
        header_index <= header_index + 3'd1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    fmc_fifo_ram u_ram (
      .clk           (clk),
      .write_enable  (word_valid & (write_pointer[0] == bank[0])),
      .write_address (write_pointer[6:1]),
      .write_data    (word_data),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank])
    );
  end

  // LENGTH TABLE
  // The emitted length of a slice tile never exceeds the 32-word budget, so six bits are kept.
  logic [7:0] table_valid;
  logic [5:0] table_length [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 8'd0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (word_valid && expect_header && header_index == entry[2:0]) begin
          table_valid[entry] <= 1'b1;
        end else if (length_release && length_index == entry[2:0]) begin
          table_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && expect_header) begin
      table_length[header_index] <= word_data[53:48];
    end
  end

  assign length_valid = table_valid[length_index];
  assign length = table_length[length_index];

  // CREDIT RETURN
  logic [7:0] credit_pending;
  logic [7:0] credit_total;

  assign credit_total = credit_pending + {6'd0, read_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 8'd0;
      word_credit <= 1'b0;
    end else if (credit_total != 8'd0) begin
      credit_pending <= credit_total - 8'd1;
      word_credit <= 1'b1;
    end else begin
      credit_pending <= 8'd0;
      word_credit <= 1'b0;
    end
  end

endmodule
