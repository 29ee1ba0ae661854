from pathlib import Path

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
BUFFERS = 64


def netlist(launch, capture, buffers):
    lines = ["// Written by checks/make_rf_read_cases.py",
             "module lionfish_cac (clk, scan_en, d_in, q_out);",
             "  input clk;", "  input scan_en;", "  input d_in;", "  output q_out;",
             f"  wire [{buffers}:0] stage;", ""]
    lines.append(f"  DFFHQNx1_ASAP7_75t_L \\{launch}  (.CLK(clk), .D(d_in), .QN(stage[0]));")
    for index in range(buffers):
        lines.append(f"  BUFx2_ASAP7_75t_L u_buffer_{index} (.A(stage[{index}]), .Y(stage[{index + 1}]));")
    lines.append(f"  DFFHQNx1_ASAP7_75t_L \\{capture}  (.CLK(clk), .D(stage[{buffers}]), .QN(q_out));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# A read path of 64 buffers, far longer than one cycle at SS
(CASES / "rf_read_slow.v").write_text(
    netlist("u_coord_gen.g_lane[0].st7_left[0]$_DFF_P_", "u_window_rf.g_port[0].tap_q[0]$_DFF_P_", BUFFERS))

# A short path between registers of other names, so the group is empty
(CASES / "rf_read_no_group.v").write_text(
    netlist("u_coord_gen.g_lane[0].st6_left[0]$_DFF_P_", "u_window_rf.g_port[0].tap_d[0]$_DFF_P_", 2))
