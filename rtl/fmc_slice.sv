// Atsugi-FMC slice: mixes, quantizes and bit-plane packs one lane of 8 channels.
module fmc_slice #(
  parameter int GROUPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_last,
  output logic        tile_credit,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        pk_valid,
  output logic [63:0] pk_data,
  output logic        pk_last,
  input  logic        pk_credit,
  output logic        slice_idle,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // PORT REGISTERS
  logic        rst_n_q;
  logic        reset;
  logic        pix_valid_q;
  logic [63:0] pix_data_q;
  logic        pix_last_q;
  logic        cfg_valid_q;
  logic [3:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        pk_credit_q;

  // The reset register clears at once, so no register of the slice runs a cycle un-reset
  // while rst_n is low. Release stays synchronous.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_n_q <= 1'b0;
    end else begin
      rst_n_q <= 1'b1;
    end
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      pk_credit_q <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      cfg_valid_q <= cfg_valid;
      pk_credit_q <= pk_credit;
    end
  end

  always_ff @(posedge clk) begin
    pix_data_q <= pix_data;
    pix_last_q <= pix_last;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Scan is stitched by the flow, and the slice has no reset synchronizer for test_mode to bypass.
  assign scan_out = 4'd0;

  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);

  // CONFIGURATION
  logic       weight_write;
  logic       budget_write;
  logic       step_write;
  logic       restart;
  logic [4:0] budget_minus_one;

  assign weight_write = cfg_valid_q && !cfg_addr_q[3];
  assign budget_write = cfg_valid_q && cfg_addr_q == 4'd8;
  assign step_write   = cfg_valid_q && cfg_addr_q == 4'd9;
  assign restart      = cfg_valid_q && cfg_addr_q == 4'd10;

  always_ff @(posedge clk) begin
    if (reset) begin
      budget_minus_one <= 5'd0;
    end else if (budget_write) begin
      budget_minus_one <= cfg_data_q[4:0];
    end
  end

  // TABLE REBUILD
  logic       rebuild_active;
  logic [3:0] rebuild_index;
  logic [1:0] rebuild_tail;    // entries trail the index by two cycles

  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild_active <= 1'b0;
      rebuild_index  <= 4'd0;
    end else if (restart) begin
      rebuild_active <= 1'b1;
      rebuild_index  <= 4'd0;
    end else if (rebuild_active) begin
      rebuild_active <= rebuild_index != 4'd15;
      rebuild_index  <= rebuild_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild_tail <= 2'b00;
    end else begin
      rebuild_tail <= {rebuild_tail[0], rebuild_active};
    end
  end

  // TILE FRAMING
  logic [5:0] pixel_count;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      pixel_count <= 6'd0;
    end else if (pix_valid_q) begin
      pixel_count <= pixel_count + 6'd1;
    end
  end

  // MIXING
  logic [2:0]       mix_valid;
  logic [2:0][5:0]  mix_position;
  logic [7:0][17:0] coefficient;

  always_ff @(posedge clk) begin
    if (reset) begin
      mix_valid <= 3'd0;
    end else begin
      mix_valid <= {mix_valid[1:0], pix_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    mix_position <= {mix_position[1:0], pixel_count};
  end

  // Both groups are always built: a slice with one group would drop channels 4 to 7.
  if (GROUPS != 2) begin : g_groups_refused
    $fatal(1, "fmc_slice: GROUPS is %0d, and only 2 is supported", GROUPS);
  end

  for (genvar group = 0; group < 2; group++) begin : g_group
    fmc_mix_group u_mix_group (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .weight_write   (weight_write && cfg_addr_q[2] == group),
      .weight_row     (cfg_addr_q[1:0]),
      .weight_data    (cfg_data_q),
      .rebuild_active (rebuild_active),
      .rebuild_index  (rebuild_index),
      .stage_valid    ({mix_valid[1:0], pix_valid_q}),
      .pixel          (pix_data_q[32*group +: 32]),
      .coefficient    (coefficient[4*group +: 4])
    );
  end

  // ROW DELAY
  logic             magnitude_valid;
  logic [5:0]       magnitude_position;
  logic [7:0][16:0] magnitude;
  logic             early_valid;
  logic [2:0]       early_column;
  logic             delayed_valid;
  logic [5:0]       delayed_position;
  logic [7:0]       delayed_sign;
  logic [7:0][16:0] delayed_magnitude;
  logic             delay_busy;

  fmc_row_delay u_row_delay (
    .clk                (clk),
    .reset              (reset),
    .in_valid           (mix_valid[2]),
    .in_position        (mix_position[2]),
    .in_coefficient     (coefficient),
    .magnitude_valid    (magnitude_valid),
    .magnitude_position (magnitude_position),
    .magnitude          (magnitude),
    .early_valid        (early_valid),
    .early_column       (early_column),
    .out_valid          (delayed_valid),
    .out_position       (delayed_position),
    .out_sign           (delayed_sign),
    .out_magnitude      (delayed_magnitude),
    .busy               (delay_busy)
  );

  // RATE LOOP
  logic [4:0] step;
  logic       step_update;
  logic       rate_busy;

  fmc_rate_loop u_rate_loop (
    .clk              (clk),
    .reset            (reset),
    .in_valid         (magnitude_valid),
    .in_position      (magnitude_position),
    .in_magnitude     (magnitude),
    .budget_minus_one (budget_minus_one),
    .step_write       (step_write),
    .step_write_value (cfg_data_q[4:0]),
    .step             (step),
    .step_update      (step_update),
    .busy             (rate_busy)
  );

  // QUANTIZER
  logic            code_valid;
  logic [5:0]      code_position;
  logic [4:0]      code_step;
  logic [7:0][7:0] code;
  logic            quantizer_busy;

  fmc_quantizer u_quantizer (
    .clk            (clk),
    .reset          (reset),
    .step           (step),
    .early_valid    (early_valid),
    .early_column   (early_column),
    .in_valid       (delayed_valid),
    .in_position    (delayed_position),
    .in_sign        (delayed_sign),
    .in_magnitude   (delayed_magnitude),
    .out_valid      (code_valid),
    .out_position   (code_position),
    .out_step       (code_step),
    .out_code       (code),
    .busy           (quantizer_busy)
  );

  // CORNER TURN
  logic             write_enable;
  logic             write_buffer;
  logic [6:0]       write_address;
  logic [63:0]      write_data;
  logic             tile_written;
  logic [1:0][39:0] tile_steps;
  logic [1:0][2:0]  tile_top;
  logic             turn_busy;

  fmc_corner_turn u_corner_turn (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (code_valid),
    .in_position   (code_position),
    .in_step       (code_step),
    .in_code       (code),
    .write_enable  (write_enable),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data),
    .tile_written  (tile_written),
    .tile_steps    (tile_steps),
    .tile_top      (tile_top),
    .busy          (turn_busy)
  );

  // TILE BUFFERS
  logic [1:0]       read_enable;
  logic [6:0]       read_address;
  logic [1:0][63:0] read_data;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    fmc_tile_buffer u_tile_buffer (
      .clk           (clk),
      .write_enable  (write_enable && write_buffer == buffer),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[buffer]),
      .read_address  (read_address),
      .read_data     (read_data[buffer])
    );
  end

  // PACKER
  logic pack_busy;

  fmc_packer u_packer (
    .clk              (clk),
    .reset            (reset),
    .tile_written     (tile_written),
    .tile_steps       (tile_steps),
    .tile_top         (tile_top),
    .budget_minus_one (budget_minus_one),
    .word_credit      (pk_credit_q),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .out_valid        (pk_valid),
    .out_data         (pk_data),
    .out_last         (pk_last),
    .tile_freed       (tile_credit),
    .busy             (pack_busy)
  );

  // IDLE
  logic pipeline_busy;

  // Every stage that can hold a pixel of a tile counts, from the port register to the corner
  // turn's plane writes, and the packer covers the tile from its last plane write on.
  assign pipeline_busy = pix_valid_q || mix_valid != 3'd0 || delay_busy || quantizer_busy
                      || pixel_count != 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_idle <= 1'b0;
    end else begin
      slice_idle <= !(pipeline_busy || rate_busy || turn_busy || pack_busy
                      || rebuild_active || rebuild_tail != 2'b00 || restart);
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Registers hold their power-up state until the first reset, so the checks are armed by it.
  // From a random start the top's reset synchronizer can pulse this reset for a few cycles
  // while the top's own logic still runs un-reset, so only a reset of 8 cycles or more arms
  // them. The shortest reset at the top's pin lasts 16 cycles.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (reset) begin
      if (reset_cycles < 8) begin
        reset_cycles <= reset_cycles + 1;
      end
      if (reset_cycles >= 7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  // A row's last coefficient at the mixing output must reach the step register within 7 cycles,
  // so the step update of that row must fall within the 6 cycles that follow it.
  logic mix_row_end;

  assign mix_row_end = mix_valid[2] && mix_position[2][2:0] == 3'd7;

  property rate_loop_bound;
    @(posedge clk) disable iff (reset || !reset_seen)
      $past(mix_row_end, 6) |-> (step_update || $past(step_update, 1) || $past(step_update, 2)
                                 || $past(step_update, 3) || $past(step_update, 4)
                                 || $past(step_update, 5));
  endproperty

  assert property (rate_loop_bound)
    else $error("rate loop missed its 7-cycle bound");

  property pixel_last_framing;
    @(posedge clk) disable iff (reset || !reset_seen)
      pix_valid_q |-> (pix_last_q == (pixel_count == 6'd63));
  endproperty

  assert property (pixel_last_framing)
    else $error("pix_last disagrees with the pixel count");
`endif

endmodule
