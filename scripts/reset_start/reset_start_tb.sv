`timescale 1ns/1ps
module reset_start_tb;

  localparam int CYCLES = 64;              // core cycles, all with rst_n low
  localparam int SLICES = 4;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n;

  logic         act_valid;
  logic         act_ready;
  logic [255:0] act_data;
  logic         act_last;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         seq_tile_done;
  logic [7:0]   seq_tile_id;
  logic         seq_credit;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  // The core-side inputs change every cycle, so that a slice or port that leaves reset shows it.
  atsugi_fmc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .act_last      (act_last),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .seq_tile_done (seq_tile_done),
    .seq_tile_id   (seq_tile_id),
    .seq_credit    (seq_credit),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // SLICE PORTS
  logic [SLICES-1:0] slice_reset;
  logic [71:0]       slice_outputs [SLICES];

  assign slice_reset = {dut.u_slice_3.rst_n, dut.u_slice_2.rst_n, dut.u_slice_1.rst_n, dut.u_slice_0.rst_n};
  assign slice_outputs[0] = {dut.u_slice_0.tile_credit, dut.u_slice_0.pk_valid, dut.u_slice_0.pk_data,
                             dut.u_slice_0.pk_last, dut.u_slice_0.slice_idle, dut.u_slice_0.scan_out};
  assign slice_outputs[1] = {dut.u_slice_1.tile_credit, dut.u_slice_1.pk_valid, dut.u_slice_1.pk_data,
                             dut.u_slice_1.pk_last, dut.u_slice_1.slice_idle, dut.u_slice_1.scan_out};
  assign slice_outputs[2] = {dut.u_slice_2.tile_credit, dut.u_slice_2.pk_valid, dut.u_slice_2.pk_data,
                             dut.u_slice_2.pk_last, dut.u_slice_2.slice_idle, dut.u_slice_2.scan_out};
  assign slice_outputs[3] = {dut.u_slice_3.tile_credit, dut.u_slice_3.pk_valid, dut.u_slice_3.pk_data,
                             dut.u_slice_3.pk_last, dut.u_slice_3.slice_idle, dut.u_slice_3.scan_out};

  // Outputs that Reset behaviour holds low while the core is in reset
  logic [5:0] quiet_outputs;

  assign quiet_outputs = {act_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, seq_tile_done, seq_credit};

  // CLOCKS
  always #0.46875 clk = !clk;

  initial begin
    #3.3;
    forever #5 reg_clk = !reg_clk;
  end

  // STIMULUS
  int seed;
  bit port_reset;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    port_reset = !$test$plusargs("port_reset_high");
    reg_rst_n = !port_reset;
    void'($urandom(seed));
  end

  always @(negedge clk) begin
    act_valid = 1'($urandom());
    act_last = 1'($urandom());
    act_data = {8{$urandom()}};
    m_axi_awready = 1'($urandom());
    m_axi_wready = 1'($urandom());
    m_axi_bvalid = 1'($urandom());
    m_axi_bresp = 2'($urandom());
  end

  // CHECKS
  // The first clock cycle ends at the second rising edge of clk. From there on every slice port
  // and every quiet output is held, and any change counts.
  int core_edges;
  int port_edges;
  int late_resets;
  int slice_changes;
  int quiet_faults;
  bit armed;
  bit port_armed;

  function automatic void report(string kind, string text);
    if (late_resets + slice_changes + quiet_faults <= 10)
      $display("reset-start %s %s at %0.3f ns", kind, text, $realtime);
  endfunction

  always @(posedge clk) begin
    core_edges++;
    if (core_edges == 2)
      #0.1 armed = 1'b1;
  end

  always @(posedge reg_clk) begin
    port_edges++;
    if (port_edges == 2 && port_reset)
      #0.1 port_armed = 1'b1;
  end

  always @(negedge clk) begin
    if (core_edges >= 1) begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_reset[s] !== 1'b0) begin
          late_resets++;
          report("late", $sformatf("u_slice_%0d.rst_n = %b after %0d rising edges", s, slice_reset[s], core_edges));
        end
      end
    end
    if (armed) begin
      if (quiet_outputs !== 6'b000000) begin
        quiet_faults++;
        report("loud", $sformatf("act_ready, awvalid, wvalid, bready, seq_tile_done, seq_credit = %b", quiet_outputs));
      end
    end
    if (core_edges == CYCLES) begin
      $display("reset-start: seed %0d, reg_rst_n %s, %0d core cycles, %0d late slice resets, %0d slice output changes, %0d quiet output faults",
               seed, port_reset ? "low" : "high", core_edges, late_resets, slice_changes, quiet_faults);
      $display("RESET START %s", late_resets == 0 && slice_changes == 0 && quiet_faults == 0 ? "PASS" : "FAIL");
      $finish;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_watch
    always @(slice_outputs[s]) begin
      if (armed) begin
        slice_changes++;
        report("toggle", $sformatf("u_slice_%0d outputs now %h", s, slice_outputs[s]));
      end
    end
  end

  always @(quiet_outputs) begin
    if (armed) begin
      quiet_faults++;
      report("toggle", $sformatf("act_ready, awvalid, wvalid, bready, seq_tile_done, seq_credit now %b", quiet_outputs));
    end
  end

  // With reg_rst_n high the register side starts from its random state and may finish a stale
  // handshake, so only a rise is counted, from the 40 ns after which the main testbench allows no
  // acknowledge from a core in reset.
  always @(reg_ack) begin
    if (port_armed || (!port_reset && $realtime > 40.0 && reg_ack === 1'b1)) begin
      quiet_faults++;
      report("toggle", $sformatf("reg_ack now %b", reg_ack));
    end
  end

  always @(negedge reg_clk) begin
    if (port_armed && reg_ack !== 1'b0) begin
      quiet_faults++;
      report("loud", $sformatf("reg_ack = %b in register reset", reg_ack));
    end
  end

endmodule
