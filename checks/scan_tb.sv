`timescale 1ns/1ps

module scan_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [63:0] m_axis_tdata;
  wire [1:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire s_axis_tready;
  wire cfg_sdo;

  lionfish_cac dut (
    .clk(clk),
    .rst_n(1'b0),
    .s_axis_tdata(64'd0),
    .s_axis_tuser(2'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b0),
    .cfg_sdi(1'b0),
    .cfg_load(1'b0),
    .cfg_sdo(cfg_sdo),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Chains on clk shift at every step and those on cfg_clk at every second one, so a chain
  // that mixes the clocks loses its pattern.
  int steps;
  logic [7:0] ring_chains;
  string trace_path;
  int trace;
  logic [31:0] state [8];
  bit ring_step;

  initial begin
    if (!$value$plusargs("steps=%d", steps) || !$value$plusargs("ring_chains=%h", ring_chains) ||
        !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "scan_tb needs +steps, +ring_chains and +trace");
    trace = $fopen(trace_path, "w");
    for (int chain = 0; chain < 8; chain++) state[chain] = 32'h1234_5678 * (chain + 1) + 32'h9e37_79b9;

    for (int step = 0; step < steps; step++) begin
      ring_step = step % 2 == 0;
      for (int chain = 0; chain < 8; chain++)
        if (!ring_chains[chain] || ring_step) begin
          state[chain] = state[chain] ^ (state[chain] << 13);
          state[chain] = state[chain] ^ (state[chain] >> 17);
          state[chain] = state[chain] ^ (state[chain] << 5);
          scan_in[chain] = state[chain][0];
        end
      #2;
      clk = 1'b1;
      cfg_clk = ring_step;
      #3;
      clk = 1'b0;
      cfg_clk = 1'b0;
      #3;
      $fdisplay(trace, "%0d %02x %02x", ring_step, scan_in, scan_out);
      #2;
    end
    $fclose(trace);
    $finish;
  end

endmodule
