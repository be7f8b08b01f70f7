// AXI4 write master with registered AW, W and B channels.
module fmc_axi_master (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         burst_valid,
  input  logic [35:0]  burst_address,
  input  logic [3:0]   burst_length,
  input  logic         burst_last,
  input  logic [7:0]   burst_tile,
  input  logic         burst_plan,
  output logic         burst_room,
  output logic         burst_take,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_odd,
  output logic         beat_pop,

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

  output logic         tile_done,
  output logic [7:0]   tile_done_id,
  output logic         response_error,
  output logic         idle
);

  // OUTSTANDING BURSTS
  // A burst counts as outstanding from the cycle after it is planned, so the limit of 16 also
  // covers the burst waiting in the AW register.
  logic [4:0] outstanding;
  logic       response;
  logic       created;
  logic       aw_load;

  assign burst_room = outstanding != 5'd16;
  assign idle = outstanding == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      created <= 1'b0;
      outstanding <= 5'd0;
    end else begin
      created <= burst_plan;
      outstanding <= outstanding + {4'd0, created} - {4'd0, response};
    end
  end

  // AW CHANNEL
  // The ready input drives only the load enable of the output register and the release of the
  // planned burst behind it.
  logic [35:0] aw_address;
  logic [3:0]  aw_length;

  assign aw_load = burst_valid & (~m_axi_awvalid | m_axi_awready);
  assign burst_take = aw_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      m_axi_awvalid <= 1'b1;
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_address <= 36'd0;
      aw_length <= 4'd0;
    end else if (aw_load) begin
      aw_address <= burst_address;
      aw_length <= burst_length;
    end
  end

  assign m_axi_awaddr = {aw_address, 4'd0};
  assign m_axi_awlen = {4'd0, aw_length};

  // BURST QUEUES
  // Every planned burst is queued for W and B one cycle after planning, while it still waits in
  // the planned-burst register.
  logic       order_last [16];
  logic [7:0] order_tile [16];
  logic [3:0] order_length [16];
  logic [3:0] order_write;
  logic [3:0] response_read;
  logic [3:0] data_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 4'd0;
      response_read <= 4'd0;
    end else begin
      if (created) begin
        order_write <= order_write + 4'd1;
      end
      if (response) begin
        response_read <= response_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (created) begin
      order_last[order_write] <= burst_last;
      order_tile[order_write] <= burst_tile;
      order_length[order_write] <= burst_length;
    end
  end

  // QUEUED BURSTS
  // A burst's beats may go out from the cycle after it is queued, whether or not its address has
  // been accepted, so W never waits for AWREADY (AXI4, section A3.3.1). The count holds the
  // queued bursts whose last beat has not been loaded.
  logic [4:0] queued;
  logic [4:0] queued_up;
  logic [4:0] queued_down;
  logic       burst_done;

  assign queued_up = queued + 5'd1;
  assign queued_down = queued - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 5'd0;
    end else if (created && !burst_done) begin
      queued <= queued_up;
    end else if (burst_done && !created) begin
      queued <= queued_down;
    end
  end

  // W CHANNEL
  logic [3:0] beat_number;
  logic [3:0] beat_next;
  logic       w_ready_to_load;
  logic       w_load;
  logic       final_beat;

  assign final_beat = beat_number == order_length[data_read];
  assign beat_next = final_beat ? 4'd0 : beat_number + 4'd1;
  assign w_ready_to_load = beat_valid & (queued != 5'd0);
  assign w_load = w_ready_to_load & (~m_axi_wvalid | m_axi_wready);
  assign beat_pop = w_load;
  assign burst_done = w_load & final_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      beat_number <= 4'd0;
      data_read <= 4'd0;
    end else if (w_load) begin
      m_axi_wvalid <= 1'b1;
      beat_number <= beat_next;
      if (final_beat) begin
        data_read <= data_read + 4'd1;
      end
    end else if (m_axi_wready) begin
      m_axi_wvalid <= 1'b0;
    end
  end

  // The lower word is always written, so only the upper half of the strobe is a register.
  logic upper_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_strobe <= 1'b1;
      m_axi_wlast <= 1'b0;
    end else if (w_load) begin
      upper_strobe <= ~beat_odd;
      m_axi_wlast <= final_beat;
    end
  end

  assign m_axi_wstrb = {{8{upper_strobe}}, 8'hFF};

  always_ff @(posedge clk) begin
    if (w_load) begin
      m_axi_wdata <= beat_data;
    end
  end

  // B CHANNEL
  logic [1:0] response_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      response <= 1'b0;
      response_code <= 2'd0;
    end else begin
      m_axi_bready <= 1'b1;
      response <= m_axi_bvalid & m_axi_bready;
      response_code <= m_axi_bresp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      tile_done_id <= 8'd0;
      response_error <= 1'b0;
    end else begin
      tile_done <= response & order_last[response_read];
      response_error <= response & (response_code != 2'd0);
      if (response) begin
        tile_done_id <= order_tile[response_read];
      end
    end
  end

endmodule
