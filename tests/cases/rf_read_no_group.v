// Written by checks/make_rf_read_cases.py
module lionfish_cac (clk, scan_en, d_in, q_out);
  input clk;
  input scan_en;
  input d_in;
  output q_out;
  wire [2:0] stage;

  DFFHQNx1_ASAP7_75t_L \u_coord_gen.g_lane[0].st6_left[0]$_DFF_P_  (.CLK(clk), .D(d_in), .QN(stage[0]));
  BUFx2_ASAP7_75t_L u_buffer_0 (.A(stage[0]), .Y(stage[1]));
  BUFx2_ASAP7_75t_L u_buffer_1 (.A(stage[1]), .Y(stage[2]));
  DFFHQNx1_ASAP7_75t_L \u_window_rf.g_port[0].tap_d[0]$_DFF_P_  (.CLK(clk), .D(stage[2]), .QN(q_out));
endmodule
