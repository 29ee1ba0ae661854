`timescale 1ns/1ps

module reset_x_tb;

  localparam real CFG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;  // the specification's minimum for both resets
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CFG_CYCLES = 30;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic [63:0] s_axis_tdata = 'x;
  logic [1:0] s_axis_tuser = 'x;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'bx;
  logic m_axis_tready = 1'bx;
  logic cfg_sdi = 1'bx;
  logic cfg_load = 1'bx;
  logic scan_en = 1'bx;
  logic [7:0] scan_in = 'x;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [1:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire cfg_sdo;
  wire [7:0] scan_out;

  lionfish_cac dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_sdi(cfg_sdi),
    .cfg_load(cfg_load),
    .cfg_sdo(cfg_sdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The core period is the grade's and comes from the command line, with no default to fall back on.
  // The ring clock starts at an odd phase, as the clocks are asynchronous.
  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $display("reset X: FAIL no period_ns plusarg");
      $fatal(1, "reset X: no clk period");
    end
    $display("reset X: clk period %0.3f ns", clk_period);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // RESETS
  // Every input is unknown at first. The control inputs then settle and each reset is held for
  // the minimum number of edges of its own clock. Data inputs stay unknown. By default both
  // resets are asserted together, as at power-up, rst_n is released once cfg_rst_n has been low
  // for its minimum, and the ring is released last. With +core_last the core reset comes only
  // after the ring reset has been released.
  bit core_last;
  bit ring_held = 1'b0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit core_open = 1'b0;
  bit ring_open = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;

  initial begin
    core_last = $test$plusargs("core_last");
    @(negedge clk);
    if (!$isunknown(s_axis_tready) || !$isunknown(cfg_sdo)) begin
      $display("reset X: FAIL the outputs are known before any reset, so the simulation did not start from X");
      $fatal(1, "reset X: no unknown start");
    end
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    cfg_load = 1'b0;
    cfg_sdi = 1'b0;
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    if (core_last) begin
      wait (ring_released);
      @(negedge clk);
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      wait (ring_held);
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_open = 1'b1;
  end

  initial begin
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    ring_held = 1'b1;
    if (!core_last) begin
      wait (core_released);
      @(negedge cfg_clk);
    end
    cfg_rst_n = 1'b1;
    ring_released = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);
    ring_open = 1'b1;
  end

  initial begin
    wait (core_open && ring_open);
    repeat (CHECK_CFG_CYCLES) @(posedge cfg_clk);
    #1.0;
    $display("reset X: PASS no control output unknown from %0d cycles after release, %s reset last (%0d clk and %0d cfg_clk samples)",
             SETTLE_CYCLES, core_last ? "core" : "ring", core_checks, ring_checks);
    $finish;
  end

  // CHECKS
  task automatic fail(input string name, input string value);
    $display("reset X: FAIL %s is unknown (%s) at %0.3f ns", name, value, $realtime);
    $fatal(1, "reset X: %s unknown", name);
  endtask

  always @(negedge clk) begin
    if (core_open) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tuser)) fail("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(scan_out[6:0])) fail("scan_out[6:0]", $sformatf("%b", scan_out[6:0]));
      core_checks++;
    end
  end

  always @(negedge cfg_clk) begin
    if (ring_open) begin
      if ($isunknown(cfg_sdo)) fail("cfg_sdo", $sformatf("%b", cfg_sdo));
      if ($isunknown(scan_out[7])) fail("scan_out[7]", $sformatf("%b", scan_out[7]));
      ring_checks++;
    end
  end

endmodule
