// Index table with its write-first arbitration and release accounting.
module fmc_index (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit_restart,
  input  logic        admit,

  input  logic        index_write,
  input  logic [7:0]  index_address,
  input  logic [31:0] index_data,

  input  logic        release_valid,
  input  logic [8:0]  release_count,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [31:0] read_data,

  output logic [8:0]  unreleased,
  output logic        index_ok
);

  // TABLE ACCESS
  assign read_grant = read_request & ~index_write;

  fmc_index_ram u_index_ram (
    .clk          (clk),
    .enable       (index_write | read_request),
    .write_enable (index_write),
    .address      (index_write ? index_address : read_address),
    .write_data   (index_data),
    .read_data    (read_data)
  );

  // ACCOUNTING
  // Admitted tiles that have no entry yet count against the table, so a full table stops admission.
  logic [3:0] pending;
  logic [8:0] written;
  logic [8:0] released;
  logic [9:0] reserved;

  assign written = unreleased + {8'd0, index_write};
  assign released = (release_count > written) ? written : release_count;
  assign reserved = {1'b0, unreleased} + {6'd0, pending};
  assign index_ok = (pending < 4'd8) & (reserved < 10'd256);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      unreleased <= 9'd0;
    end else begin
      pending <= pending + {3'd0, admit} - {3'd0, index_write};
      if (commit_restart) begin
        unreleased <= 9'd0;
      end else if (release_valid) begin
        unreleased <= written - released;
      end else begin
        unreleased <= written;
      end
    end
  end

endmodule
