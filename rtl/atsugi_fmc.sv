// Atsugi-FMC feature-map compression codec, top level.
module atsugi_fmc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,
  input  logic         act_last,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  output logic         seq_tile_done,
  output logic [7:0]   seq_tile_id,
  output logic         seq_credit,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       port_rst_n;
  logic       slice_reset_stage;
  logic [3:0] slice_rst_n;

  fmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fmc_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // The reset reaches the slices at once and is released two cycles late, which leaves the
  // release a whole cycle to cross the die.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_reset_stage <= 1'b0;
      slice_rst_n <= 4'b0000;
    end else begin
      slice_reset_stage <= 1'b1;
      slice_rst_n <= {4{slice_reset_stage}};
    end
  end

  // INPUT AND BROADCAST
  logic         configured;
  logic         close_request;
  logic         credit_ok;
  logic         index_ok;
  logic         at_boundary;
  logic         admit;
  logic         framing_error;
  logic         issue_valid;
  logic         issue_last;
  logic [255:0] issue_data;
  logic [3:0]   pix_valid;
  logic [3:0]   pix_last;
  logic [255:0] pix_data;

  fmc_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .act_last      (act_last),
    .configured    (configured),
    .close_request (close_request),
    .credit_ok     (credit_ok),
    .index_ok      (index_ok),
    .at_boundary   (at_boundary),
    .admit         (admit),
    .framing_error (framing_error),
    .issue_valid   (issue_valid),
    .issue_last    (issue_last),
    .issue_data    (issue_data)
  );

  fmc_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_last  (issue_last),
    .issue_data  (issue_data),
    .pix_valid   (pix_valid),
    .pix_last    (pix_last),
    .pix_data    (pix_data)
  );

  // SLICES
  logic [3:0]  cfg_valid;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic [3:0]  tile_credit;
  logic [3:0]  slice_idle;
  logic [3:0]  pk_valid;
  logic [63:0] pk_data [4];
  logic [3:0]  pk_last;
  logic [3:0]  pk_credit;
  logic [3:0]  chain_in [4];
  logic [3:0]  chain_out [4];

  assign chain_in[0] = scan_in[3:0];
  assign chain_in[1] = chain_out[0];
  assign chain_in[2] = scan_in[7:4];
  assign chain_in[3] = chain_out[2];
  assign scan_out = {chain_out[3], chain_out[1]};

  fmc_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .pix_valid   (pix_valid[0]),
    .pix_data    (pix_data[63:0]),
    .pix_last    (pix_last[0]),
    .tile_credit (tile_credit[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .pk_valid    (pk_valid[0]),
    .pk_data     (pk_data[0]),
    .pk_last     (pk_last[0]),
    .pk_credit   (pk_credit[0]),
    .slice_idle  (slice_idle[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain_in[0]),
    .scan_out    (chain_out[0])
  );

  fmc_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .pix_valid   (pix_valid[1]),
    .pix_data    (pix_data[127:64]),
    .pix_last    (pix_last[1]),
    .tile_credit (tile_credit[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .pk_valid    (pk_valid[1]),
    .pk_data     (pk_data[1]),
    .pk_last     (pk_last[1]),
    .pk_credit   (pk_credit[1]),
    .slice_idle  (slice_idle[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain_in[1]),
    .scan_out    (chain_out[1])
  );

  fmc_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .pix_valid   (pix_valid[2]),
    .pix_data    (pix_data[191:128]),
    .pix_last    (pix_last[2]),
    .tile_credit (tile_credit[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .pk_valid    (pk_valid[2]),
    .pk_data     (pk_data[2]),
    .pk_last     (pk_last[2]),
    .pk_credit   (pk_credit[2]),
    .slice_idle  (slice_idle[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain_in[2]),
    .scan_out    (chain_out[2])
  );

  fmc_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .pix_valid   (pix_valid[3]),
    .pix_data    (pix_data[255:192]),
    .pix_last    (pix_last[3]),
    .tile_credit (tile_credit[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .pk_valid    (pk_valid[3]),
    .pk_data     (pk_data[3]),
    .pk_last     (pk_last[3]),
    .pk_credit   (pk_credit[3]),
    .slice_idle  (slice_idle[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain_in[3]),
    .scan_out    (chain_out[3])
  );

  // DRAIN AND FIFOS
  logic [3:0]  word_valid;
  logic [63:0] word_data [4];
  logic [3:0]  word_last;
  logic [3:0]  word_credit;
  logic [2:0]  length_index;
  logic [3:0]  length_valid;
  logic [5:0]  length [4];
  logic        length_release;
  logic [1:0]  read_count [4];
  logic [1:0]  read_enable [4];
  logic [5:0]  read_address [4][2];
  logic [63:0] read_data [4][2];

  for (genvar s = 0; s < 4; s++) begin : g_drain
    fmc_drain u_drain (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .pk_valid    (pk_valid[s]),
      .pk_data     (pk_data[s]),
      .pk_last     (pk_last[s]),
      .pk_credit   (pk_credit[s]),
      .word_valid  (word_valid[s]),
      .word_data   (word_data[s]),
      .word_last   (word_last[s]),
      .word_credit (word_credit[s])
    );

    fmc_drain_fifo u_fifo (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .word_valid     (word_valid[s]),
      .word_data      (word_data[s]),
      .word_last      (word_last[s]),
      .word_credit    (word_credit[s]),
      .length_index   (length_index),
      .length_valid   (length_valid[s]),
      .length         (length[s]),
      .length_release (length_release),
      .read_count     (read_count[s]),
      .read_enable    (read_enable[s]),
      .read_address   (read_address[s]),
      .read_data      (read_data[s])
    );
  end

  // MERGE AND ADDRESSES
  logic         tile_push;
  logic [5:0]   tile_length [4];
  logic         tile_full;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_odd;
  logic         beat_pop;
  logic         commit_restart;
  logic [35:0]  base;
  logic         index_write;
  logic [7:0]   index_write_address;
  logic [31:0]  index_write_data;
  logic         burst_valid;
  logic [35:0]  burst_address;
  logic [3:0]   burst_length;
  logic         burst_last;
  logic [7:0]   burst_tile;
  logic         burst_plan;
  logic         burst_room;
  logic         burst_take;

  fmc_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tile_push    (tile_push),
    .tile_length  (tile_length),
    .tile_full    (tile_full),
    .word_written (word_valid),
    .read_count   (read_count),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_odd     (beat_odd),
    .beat_pop     (beat_pop)
  );

  fmc_address u_address (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit_restart (commit_restart),
    .base           (base),
    .length_index   (length_index),
    .length_valid   (length_valid),
    .length         (length),
    .length_release (length_release),
    .tile_push      (tile_push),
    .tile_length    (tile_length),
    .tile_full      (tile_full),
    .index_write    (index_write),
    .index_address  (index_write_address),
    .index_data     (index_write_data),
    .burst_valid    (burst_valid),
    .burst_address  (burst_address),
    .burst_length   (burst_length),
    .burst_last     (burst_last),
    .burst_tile     (burst_tile),
    .burst_plan     (burst_plan),
    .burst_room     (burst_room),
    .burst_take     (burst_take)
  );

  // AXI MASTER
  logic       tile_done;
  logic [7:0] tile_done_id;
  logic       response_error;
  logic       axi_idle;

  fmc_axi_master u_axi (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .burst_valid    (burst_valid),
    .burst_address  (burst_address),
    .burst_length   (burst_length),
    .burst_last     (burst_last),
    .burst_tile     (burst_tile),
    .burst_plan     (burst_plan),
    .burst_room     (burst_room),
    .burst_take     (burst_take),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_odd       (beat_odd),
    .beat_pop       (beat_pop),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .tile_done      (tile_done),
    .tile_done_id   (tile_done_id),
    .response_error (response_error),
    .idle           (axi_idle)
  );

  // INDEX TABLE
  logic        release_valid;
  logic [8:0]  release_count;
  logic [8:0]  unreleased;
  logic        index_read;
  logic [7:0]  index_read_address;
  logic        index_grant;
  logic [31:0] index_read_data;

  fmc_index u_index (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit_restart (commit_restart),
    .admit          (admit),
    .index_write    (index_write),
    .index_address  (index_write_address),
    .index_data     (index_write_data),
    .release_valid  (release_valid),
    .release_count  (release_count),
    .read_request   (index_read),
    .read_address   (index_read_address),
    .read_grant     (index_grant),
    .read_data      (index_read_data),
    .unreleased     (unreleased),
    .index_ok       (index_ok)
  );

  // SEQUENCER SIDEBAND
  fmc_sideband u_sideband (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_credit   (tile_credit),
    .admit         (admit),
    .credit_ok     (credit_ok),
    .tile_done     (tile_done),
    .tile_done_id  (tile_done_id),
    .seq_tile_done (seq_tile_done),
    .seq_tile_id   (seq_tile_id),
    .seq_credit    (seq_credit)
  );

  // REGISTER PORT
  logic        request_level;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_wdata;
  logic        core_ready;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] core_rdata;

  fmc_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .rst_n         (port_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .hold_write    (hold_write),
    .hold_address  (hold_address),
    .hold_wdata    (hold_wdata),
    .core_ready    (core_ready),
    .core_busy     (core_busy),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  fmc_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request_level  (request_level),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata),
    .core_ready     (core_ready),
    .core_busy      (core_busy),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .configured     (configured),
    .close_request  (close_request),
    .at_boundary    (at_boundary),
    .admit          (admit),
    .framing_error  (framing_error),
    .tile_done      (tile_done),
    .response_error (response_error),
    .axi_idle       (axi_idle),
    .commit_restart (commit_restart),
    .base           (base),
    .release_valid  (release_valid),
    .release_count  (release_count),
    .unreleased     (unreleased),
    .index_read     (index_read),
    .index_address  (index_read_address),
    .index_grant    (index_grant),
    .index_data     (index_read_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .slice_idle     (slice_idle)
  );

endmodule
