`timescale 1ns/1ps
module four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int FIRST_CHECKED = 8;        // core cycles after assertion
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         act_ready;
  logic         m_axi_awvalid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         seq_tile_done;
  logic [7:0]   seq_tile_id;
  logic         seq_credit;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  // Idle inputs: no beat, no handshake, no request, test logic off.
  atsugi_fmc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .act_valid     (1'b0),
    .act_ready     (act_ready),
    .act_data      ('0),
    .act_last      (1'b0),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (2'b00),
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

  // CLOCKS
  always #0.46875 clk = !clk;
  initial begin
    #3.3;
    forever #5 reg_clk = !reg_clk;
  end

  // RESETS
  int core_cycle;
  int released_at = -1;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released_at = core_cycle;
  end

  initial begin
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // CORE OUTPUTS
  int unknown;
  int wrong;
  int checked;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("four-state unknown %s = %b at core cycle %0d", name, value, core_cycle);
      end
      unknown++;
    end
  endtask

  task automatic expect_value(string name, logic value, logic wanted);
    if (!$isunknown(value) && value !== wanted) begin
      if (wrong < 10) begin
        $display("four-state wrong %s = %b, %b expected, at core cycle %0d", name, value, wanted, core_cycle);
      end
      wrong++;
    end
  endtask

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle >= FIRST_CHECKED) begin
      checked++;
      expect_known("act_ready", act_ready);
      expect_known("m_axi_awvalid", m_axi_awvalid);
      expect_known("m_axi_wvalid", m_axi_wvalid);
      expect_known("m_axi_bready", m_axi_bready);
      expect_known("m_axi_wlast", m_axi_wlast);
      expect_known("seq_tile_done", seq_tile_done);
      expect_known("seq_credit", seq_credit);
      // No commit is made, so nothing is admitted, written or freed.
      expect_value("act_ready", act_ready, 1'b0);
      expect_value("m_axi_awvalid", m_axi_awvalid, 1'b0);
      expect_value("m_axi_wvalid", m_axi_wvalid, 1'b0);
      expect_value("seq_tile_done", seq_tile_done, 1'b0);
      expect_value("seq_credit", seq_credit, 1'b0);
      if (released_at < 0) begin
        expect_value("m_axi_bready", m_axi_bready, 1'b0);
      end else if (core_cycle >= released_at + 8) begin
        expect_value("m_axi_bready", m_axi_bready, 1'b1);
      end
    end
    if (core_cycle == CYCLES) begin
      $display("four-state: %0d core cycles checked, %0d unknown, %0d wrong", checked, unknown, wrong);
      $display("FOUR STATE %s", unknown == 0 && wrong == 0 && checked > 0 ? "PASS" : "FAIL");
      $finish;
    end
  end

  // REGISTER SIDE
  int port_cycle;

  always @(negedge reg_clk) begin
    port_cycle++;
    if (port_cycle >= 2) begin
      expect_known("reg_ack", reg_ack);
      expect_value("reg_ack", reg_ack, 1'b0);
    end
  end

endmodule
