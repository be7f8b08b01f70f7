// Register file, configuration shadows and commit sequencer on the core clock.
module fmc_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_level,
  input  logic        hold_write,
  input  logic [9:0]  hold_address,
  input  logic [31:0] hold_wdata,
  output logic        core_ready,
  output logic        core_busy,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  output logic        configured,
  output logic        close_request,
  input  logic        at_boundary,
  input  logic        admit,
  input  logic        framing_error,
  input  logic        tile_done,
  input  logic        response_error,
  input  logic        axi_idle,

  output logic        commit_restart,
  output logic [35:0] base,

  output logic        release_valid,
  output logic [8:0]  release_count,
  input  logic [8:0]  unreleased,
  output logic        index_read,
  output logic [7:0]  index_address,
  input  logic        index_grant,
  input  logic [31:0] index_data,

  output logic [3:0]  cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic [3:0]  slice_idle
);

  localparam logic [9:0] ADDRESS_BUDGET = 10'h020;
  localparam logic [9:0] ADDRESS_STEP_INIT = 10'h021;
  localparam logic [9:0] ADDRESS_BASE_LO = 10'h022;
  localparam logic [9:0] ADDRESS_BASE_HI = 10'h023;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h024;
  localparam logic [9:0] ADDRESS_STATUS = 10'h025;
  localparam logic [9:0] ADDRESS_AXI_ERRORS = 10'h026;
  localparam logic [9:0] ADDRESS_TILE_COUNT = 10'h027;
  localparam logic [9:0] ADDRESS_INDEX_RELEASE = 10'h028;

  typedef enum logic [3:0] {
    IDLE,
    EXECUTE,
    INDEX_WAIT,
    INDEX_CAPTURE,
    COMMIT_CLOSE,
    COMMIT_BOUNDARY,
    COMMIT_EMPTY,
    COMMIT_LOAD,
    COMMIT_SETTLE,
    COMMIT_REBUILD,
    ACKNOWLEDGE
  } state_t;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  fmc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // STARTUP DELAY
  // Requests are accepted 64 cycles after reset, so that an acknowledge cut short by the reset
  // has settled on the register-port side before the read data register can change again.
  logic [5:0] startup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= 6'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      startup <= startup + 6'd1;
      core_ready <= startup == 6'd63;
    end
  end

  // COMMAND CAPTURE
  state_t      state;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_wdata;
  logic        accept;
  logic        execute_write;

  assign accept = (state == IDLE) & request_seen & core_ready & ~core_ack;
  assign execute_write = (state == EXECUTE) & command_write;

  always_ff @(posedge clk) begin
    if (accept) begin
      command_write <= hold_write;
      command_address <= hold_address;
      command_wdata <= hold_wdata;
    end
  end

  // WEIGHT SHADOWS
  // Each shadow loads through its own clock gate, which also opens during reset to clear it.
  logic [31:0] weight [32];
  logic [31:0] weight_load;

  for (genvar r = 0; r < 32; r++) begin : g_weight
    logic        weight_clock;
    logic [31:0] row;

    assign weight_load[r] = execute_write & (command_address == r);

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_load[r] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clock)
    );

    always_ff @(posedge weight_clock) begin
      if (!rst_n) begin
        row <= 32'd0;
      end else begin
        row <= command_wdata;
      end
    end

    assign weight[r] = row;
  end

  // OTHER SHADOWS
  logic [4:0]  budget;
  logic [4:0]  step_init;
  logic [27:0] base_low;
  logic [7:0]  base_high;
  logic        shadow_load;
  logic        shadow_clock;

  assign shadow_load = execute_write & (command_address[9:2] == ADDRESS_BUDGET[9:2]);

  fmc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (!rst_n) begin
      budget <= 5'd0;
      step_init <= 5'd0;
      base_low <= 28'd0;
      base_high <= 8'd0;
    end else begin
      case (command_address[1:0])
        2'd0: budget <= command_wdata[4:0];
        2'd1: step_init <= command_wdata[4:0];
        2'd2: base_low <= command_wdata[31:4];
        default: base_high <= command_wdata[7:0];
      endcase
    end
  end

  logic [35:0] written;
  logic        incomplete;

  assign incomplete = ~&written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 36'd0;
    end else if (execute_write && command_address < 10'd36) begin
      written[command_address[5:0]] <= 1'b1;
    end
  end

  // ACTIVE BASE
  logic base_load;
  logic base_clock;

  fmc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (!rst_n) begin
      base <= 36'd0;
    end else begin
      base <= {base_high, base_low};
    end
  end

  // STATUS AND COUNTERS
  logic        refused;
  logic        framing_seen;
  logic [15:0] axi_errors;
  logic [15:0] tile_count;
  logic [9:0]  tiles_in_block;
  logic        block_empty;
  logic        status_write;
  logic        errors_clear;

  assign status_write = execute_write & (command_address == ADDRESS_STATUS);
  assign errors_clear = execute_write & (command_address == ADDRESS_AXI_ERRORS);
  assign block_empty = (tiles_in_block == 10'd0) & axi_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_seen <= 1'b0;
      axi_errors <= 16'd0;
      tiles_in_block <= 10'd0;
    end else begin
      if (framing_error) begin
        framing_seen <= 1'b1;
      end else if (status_write && command_wdata[3]) begin
        framing_seen <= 1'b0;
      end
      if (errors_clear) begin
        axi_errors <= {15'd0, response_error};
      end else if (response_error && axi_errors != 16'hFFFF) begin
        axi_errors <= axi_errors + 16'd1;
      end
      tiles_in_block <= tiles_in_block + {9'd0, admit} - {9'd0, tile_done};
    end
  end

  // INDEX RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= execute_write & (command_address == ADDRESS_INDEX_RELEASE);
    end
  end

  always_ff @(posedge clk) begin
    if (execute_write) begin
      release_count <= command_wdata[8:0];
    end
  end

  assign index_read = state == INDEX_WAIT;
  assign index_address = command_address[7:0];

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (command_address < 10'h020) begin
      read_value = weight[command_address[4:0]];
    end else begin
      case (command_address)
        ADDRESS_BUDGET: read_value = {27'd0, budget};
        ADDRESS_STEP_INIT: read_value = {27'd0, step_init};
        ADDRESS_BASE_LO: read_value = {base_low, 4'd0};
        ADDRESS_BASE_HI: read_value = {24'd0, base_high};
        ADDRESS_STATUS: read_value = {27'd0, block_empty, framing_seen, refused, incomplete, configured};
        ADDRESS_AXI_ERRORS: read_value = {16'd0, axi_errors};
        ADDRESS_TILE_COUNT: read_value = {16'd0, tile_count};
        ADDRESS_INDEX_RELEASE: read_value = {23'd0, unreleased};
        default: read_value = 32'd0;
      endcase
    end
  end

  // COMMIT CONFIGURATION WRITES
  logic [1:0] load_slice;
  logic [3:0] load_item;
  logic [3:0] settle;
  logic       last_item;

  assign last_item = (load_slice == 2'd3) & (load_item == 4'd10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
    end else begin
      cfg_valid <= 4'd0;
      if (state == COMMIT_LOAD) begin
        cfg_valid[load_slice] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= load_item;
    case (load_item)
      4'd8: cfg_data <= {27'd0, budget};
      4'd9: cfg_data <= {27'd0, step_init};
      4'd10: cfg_data <= 32'd0;
      default: cfg_data <= weight[{load_slice, load_item[2:0]}];
    endcase
  end

  // SEQUENCER
  logic [3:0] slice_idle_seen;
  logic       refused_clear;

  assign refused_clear = status_write & command_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle_seen <= 4'd0;
    end else begin
      slice_idle_seen <= slice_idle;
    end
  end

  assign base_load = (state == COMMIT_REBUILD) & (slice_idle_seen == 4'hF);
  assign commit_restart = base_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      configured <= 1'b0;
      close_request <= 1'b0;
      refused <= 1'b0;
      tile_count <= 16'd0;
      load_slice <= 2'd0;
      load_item <= 4'd0;
      settle <= 4'd0;
    end else begin
      if (admit) begin
        tile_count <= tile_count + 16'd1;
      end
      if (refused_clear) begin
        refused <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
            core_busy <= 1'b1;
          end
        end
        EXECUTE: begin
          if (command_write && command_address == ADDRESS_COMMIT) begin
            if (incomplete) begin
              refused <= 1'b1;
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              close_request <= 1'b1;
              state <= COMMIT_CLOSE;
            end
          end else if (!command_write && command_address[9:8] == 2'd1) begin
            state <= INDEX_WAIT;
          end else begin
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        INDEX_WAIT: begin
          if (index_grant) begin
            state <= INDEX_CAPTURE;
          end
        end
        INDEX_CAPTURE: begin
          core_ack <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        COMMIT_CLOSE: begin
          // An admission in the cycle the close was raised shows up one cycle later.
          state <= COMMIT_BOUNDARY;
        end
        COMMIT_BOUNDARY: begin
          if (at_boundary) begin
            state <= COMMIT_EMPTY;
          end
        end
        COMMIT_EMPTY: begin
          load_slice <= 2'd0;
          load_item <= 4'd0;
          if (block_empty && slice_idle_seen == 4'hF) begin
            state <= COMMIT_LOAD;
          end
        end
        COMMIT_LOAD: begin
          settle <= 4'd0;
          if (last_item) begin
            state <= COMMIT_SETTLE;
          end else if (load_item == 4'd10) begin
            load_slice <= load_slice + 2'd1;
            load_item <= 4'd0;
          end else begin
            load_item <= load_item + 4'd1;
          end
        end
        COMMIT_SETTLE: begin
          // The slices drop slice_idle a few cycles after the rebuild write.
          settle <= settle + 4'd1;
          if (settle == 4'd15) begin
            state <= COMMIT_REBUILD;
          end
        end
        COMMIT_REBUILD: begin
          if (base_load) begin
            configured <= 1'b1;
            close_request <= 1'b0;
            tile_count <= 16'd0;
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data is held while the acknowledge is high, so it needs no reset.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      core_rdata <= command_write ? 32'd0 : read_value;
    end else if (state == INDEX_CAPTURE) begin
      core_rdata <= index_data;
    end
  end

endmodule
