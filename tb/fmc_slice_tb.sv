`timescale 1ns/1ps

module fmc_slice_tb #(
  parameter int GROUPS = 2
);

  localparam int OPS_MAX     = 16384;
  localparam int WORDS_MAX   = 8192;
  localparam int TILES_MAX   = 256;
  localparam int RETURNS_MAX = 1024;
  localparam int CREDITS     = 128;
  localparam int RESET_CYCLES = 16;
  localparam int ERRORS_SHOWN = 20;
  localparam int TAIL_CYCLES  = 200;   // watched after the last word for strays

  // slice_idle answers a port event two cycles later: the port register, then its own register
  localparam int SETTLE = 2;
  localparam int REBUILD_CYCLES = 16;

  localparam logic [7:0] OP_END  = 8'd0;
  localparam logic [7:0] OP_CFG  = 8'd1;
  localparam logic [7:0] OP_PIX  = 8'd2;
  localparam logic [7:0] OP_IDLE = 8'd3;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic        pix_last = 1'b0;
  logic        tile_credit;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        pk_valid;
  logic [63:0] pk_data;
  logic        pk_last;
  logic        pk_credit = 1'b0;
  logic        slice_idle;
  logic [3:0]  scan_out;

  fmc_slice #(.GROUPS(GROUPS)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .tile_credit (tile_credit),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .pk_last     (pk_last),
    .pk_credit   (pk_credit),
    .slice_idle  (slice_idle),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  always #0.5 clk = !clk;

  // VECTORS
  // An operation is {kind[7:0], gap[15:0], field[7:0], data[63:0]}, the field holding pix_last
  // or cfg_addr.
  logic [95:0] ops [OPS_MAX];
  logic [64:0] expected [WORDS_MAX];   // {pk_last, pk_data}
  string       case_name = "slice";
  string       ops_file;
  string       expected_file;
  int unsigned expected_words = 0;
  int unsigned credit_delay = 0;
  int unsigned max_cycles = 200000;
  int unsigned check_idle = 1;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("check_idle=%d", check_idle));
    if (!$value$plusargs("ops=%s", ops_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("words=%d", expected_words)) begin
      $display("SLICE BENCH FAIL %s: +ops, +expected and +words are needed", case_name);
      $fatal(1, "missing plusargs");
    end
    if (expected_words > WORDS_MAX) begin
      $display("SLICE BENCH FAIL %s: %0d expected words, the bench holds %0d", case_name, expected_words, WORDS_MAX);
      $fatal(1, "too many words");
    end
    $readmemh(ops_file, ops);
    if (expected_words != 0) begin
      $readmemh(expected_file, expected, 0, expected_words - 1);
    end
    $display("SLICE BENCH %s: GROUPS %0d, %0d expected words, credit delay %0d, slice_idle %s", case_name, GROUPS,
             expected_words, credit_delay, idle_note(check_idle != 0));
  end

  // ERRORS
  int unsigned errors = 0;
  string       first_error = "";

  function automatic void fail(input int unsigned at, input string message);
    if (errors == 0) begin
      first_error = $sformatf("cycle %0d: %s", at, message);
    end
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("SLICE BENCH ERROR cycle %0d: %s", at, message);
    end
  endfunction

  // Strings of unequal length are kept out of ?: because some simulators pad them.
  function automatic string write_note(input logic written);
    if (written) begin
      return ", and a configuration write went in";
    end
    return "";
  endfunction

  function automatic string idle_note(input logic checked);
    if (checked) begin
      return "checked";
    end
    return "counted only";
  endfunction

  // CYCLES AND RESET
  int unsigned cycle = 0;   // index of the cycle that the next edge ends

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
    end
  end

  // DRIVER
  // Every pixel waits for its gap, and a tile's first pixel also for a free tile buffer. A
  // configuration write goes out combinationally in a cycle with slice_idle high, as the top
  // does, and slice_idle is only believed SETTLE cycles after the last pixel or rebuild.
  logic        running = 1'b0;
  int unsigned pc = 0;
  int unsigned gap_count = 0;
  int unsigned event_cycle = 0;
  int unsigned pixels_sent = 0;
  int unsigned buffers_free = 2;
  logic [95:0] op;
  logic [7:0]  op_kind;
  logic        idle_believed;
  logic        first_pixel_due;

  assign op              = ops[pc];
  assign op_kind         = op[95:88];
  assign idle_believed   = slice_idle === 1'b1 && cycle >= event_cycle + SETTLE;
  assign cfg_valid       = running && op_kind == OP_CFG && idle_believed;
  assign cfg_addr        = op[67:64];
  assign cfg_data        = op[31:0];
  assign first_pixel_due = pixels_sent % 64 == 0;

  always @(posedge clk) begin
    pix_valid <= 1'b0;
    if (cycle == RESET_CYCLES + 2) begin
      running <= 1'b1;
    end

    if (running) begin
      case (op_kind)
        OP_CFG: begin
          if (cfg_valid) begin
            pc <= pc + 1;
            if (cfg_addr == 4'd10) begin
              event_cycle <= cycle;
            end
          end
        end
        OP_PIX: begin
          if (gap_count < 32'(op[87:72])) begin
            gap_count <= gap_count + 1;
          end else if (!first_pixel_due || buffers_free != 0) begin
            pix_valid   <= 1'b1;
            pix_data    <= op[63:0];
            pix_last    <= op[64];
            pixels_sent <= pixels_sent + 1;
            gap_count   <= 0;
            pc          <= pc + 1;
            event_cycle <= cycle + 1;
          end
        end
        OP_IDLE: begin
          if (idle_believed) begin
            pc <= pc + 1;
          end
        end
        OP_END: begin
          running <= 1'b0;
        end
        default: begin
          fail(cycle, $sformatf("bench: operation %0d has the unknown kind %0d", pc, op_kind));
          running <= 1'b0;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    buffers_free <= buffers_free
                  - ((running && op_kind == OP_PIX && gap_count >= 32'(op[87:72]) && first_pixel_due
                      && buffers_free != 0) ? 1 : 0)
                  + (tile_credit === 1'b1 ? 1 : 0);
    if (tile_credit === 1'b1 && buffers_free >= 2) begin
      fail(cycle, "tile_credit with both tile buffers free");
    end
  end

  // WORD CREDITS
  // Each word's credit comes back credit_delay cycles after the cycle that follows the word.
  int unsigned returns [RETURNS_MAX];
  int unsigned return_head = 0;
  int unsigned return_tail = 0;
  int unsigned credits_returned = 0;

  always @(posedge clk) begin
    pk_credit <= 1'b0;
    if (return_head != return_tail && returns[return_head % RETURNS_MAX] <= cycle + 1) begin
      pk_credit        <= 1'b1;
      return_head      <= return_head + 1;
      credits_returned <= credits_returned + 1;
    end
    if (pk_valid === 1'b1) begin
      returns[return_tail % RETURNS_MAX] <= cycle + 1 + credit_delay;
      return_tail <= return_tail + 1;
    end
  end

  // MONITOR
  // A tile is in the slice from its first pixel until its last word has left. slice_idle must
  // be low from SETTLE cycles after the first pixel through the cycle of the last word.
  int unsigned pixels_seen = 0;
  int unsigned tiles_started = 0;
  int unsigned tiles_done = 0;
  int unsigned words_seen = 0;
  int unsigned tile_words = 0;
  int unsigned first_pixel [TILES_MAX];
  int unsigned last_pixel [TILES_MAX];
  int unsigned idle_faults = 0;
  int unsigned rebuild_cycle = 0;
  int unsigned rebuilds = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (pix_valid) begin
        pixels_seen <= pixels_seen + 1;
        if (pixels_seen % 64 == 0) begin
          first_pixel[tiles_started % TILES_MAX] <= cycle;
          tiles_started <= tiles_started + 1;
        end
        if (pixels_seen % 64 == 63) begin
          last_pixel[(tiles_started - 1) % TILES_MAX] <= cycle;
          if (!pix_last) begin
            fail(cycle, "bench: pixel 63 without pix_last");
          end
        end
      end

      if (slice_idle !== 1'b0 && slice_idle !== 1'b1 && cycle > RESET_CYCLES + 2) begin
        fail(cycle, "slice_idle is unknown");
      end

      if (tiles_started > tiles_done && cycle >= first_pixel[tiles_done % TILES_MAX] + SETTLE
          && slice_idle !== 1'b0) begin
        idle_faults <= idle_faults + 1;
        if (check_idle != 0 && (tiles_done < tiles_started - 1 || pixels_seen % 64 == 0)) begin
          fail(cycle, $sformatf("slice_idle high while tile %0d is in the slice (first pixel cycle %0d, last pixel cycle p = %0d, so cycle p + %0d)%s",
                                tiles_done, first_pixel[tiles_done % TILES_MAX], last_pixel[tiles_done % TILES_MAX],
                                cycle - last_pixel[tiles_done % TILES_MAX], write_note(cfg_valid)));
        end else if (check_idle != 0) begin
          fail(cycle, $sformatf("slice_idle high while tile %0d is in the slice (first pixel cycle %0d, pixel %0d arriving)%s",
                                tiles_done, first_pixel[tiles_done % TILES_MAX], pixels_seen % 64,
                                write_note(cfg_valid)));
        end
      end

      if (cfg_valid && cfg_addr == 4'd10) begin
        rebuild_cycle <= cycle;
        rebuilds      <= rebuilds + 1;
      end
      if (check_idle != 0 && rebuilds != 0 && cycle >= rebuild_cycle + SETTLE
          && cycle < rebuild_cycle + SETTLE + REBUILD_CYCLES && slice_idle !== 1'b0) begin
        fail(cycle, $sformatf("slice_idle high during the table rebuild written in cycle %0d", rebuild_cycle));
      end

      if (pk_valid !== 1'b0 && pk_valid !== 1'b1 && cycle > RESET_CYCLES + 2) begin
        fail(cycle, "pk_valid is unknown");
      end

      if (pk_valid === 1'b1) begin
        words_seen <= words_seen + 1;
        tile_words <= pk_last ? 0 : tile_words + 1;
        if (words_seen - credits_returned >= CREDITS) begin
          fail(cycle, $sformatf("word %0d left without a credit (%0d returned)", words_seen, credits_returned));
        end
        if (tile_words == 0) begin
          $display("SLICE BENCH tile %0d header 0x%016x (top plane %0d, length %0d), cycle %0d", tiles_done, pk_data,
                   pk_data[42:40], pk_data[54:48], cycle);
        end
        if (words_seen >= expected_words) begin
          fail(cycle, $sformatf("word %0d of tile %0d is more than the %0d expected: 0x%016x last %0d", words_seen,
                                tiles_done, expected_words, pk_data, pk_last));
        end else if ({pk_last, pk_data} !== expected[words_seen]) begin
          fail(cycle, $sformatf("tile %0d word %0d: got 0x%016x last %0d, model 0x%016x last %0d", tiles_done,
                                tile_words, pk_data, pk_last, expected[words_seen][63:0], expected[words_seen][64]));
        end
        if (pk_last) begin
          tiles_done <= tiles_done + 1;
          $display("SLICE BENCH tile %0d: %0d words, first pixel cycle %0d, last pixel cycle %0d, last word cycle %0d",
                   tiles_done, tile_words + 1, first_pixel[tiles_done % TILES_MAX], last_pixel[tiles_done % TILES_MAX], cycle);
          if (tiles_done >= tiles_started) begin
            fail(cycle, "pk_last for a tile that was never sent");
          end
        end
      end
    end
  end

  // END OF RUN
  int unsigned tail = 0;

  always @(posedge clk) begin
    if (cycle >= max_cycles) begin
      fail(cycle, $sformatf("time-out at operation %0d, %0d of %0d words, %0d of %0d tiles out, slice_idle %b",
                            pc, words_seen, expected_words, tiles_done, tiles_started, slice_idle));
      finish_run();
    end else if (!running && cycle > RESET_CYCLES + 2 && words_seen >= expected_words && idle_believed) begin
      tail <= tail + 1;
      if (tail == TAIL_CYCLES) begin
        finish_run();
      end
    end else begin
      tail <= 0;
    end
  end

  task automatic finish_run();
    if (words_seen != expected_words) begin
      fail(cycle, $sformatf("%0d words out, the model gives %0d", words_seen, expected_words));
    end
    if (errors == 0) begin
      if (check_idle != 0) begin
        $display("SLICE BENCH PASS %s: GROUPS %0d, %0d tiles, %0d words equal the model, slice_idle low over every tile, %0d cycles",
                 case_name, GROUPS, tiles_done, words_seen, cycle);
      end else begin
        $display("SLICE BENCH PASS %s: GROUPS %0d, %0d tiles, %0d words equal the model, slice_idle not checked (%0d idle cycles inside tiles), %0d cycles",
                 case_name, GROUPS, tiles_done, words_seen, idle_faults, cycle);
      end
      $finish;
    end else begin
      $display("SLICE BENCH FAIL %s: GROUPS %0d, %0d errors, %0d idle cycles inside tiles, first at %s", case_name,
               GROUPS, errors, idle_faults, first_error);
      $fatal(1, "slice bench failed");
    end
  endtask

endmodule
