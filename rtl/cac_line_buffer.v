// Nine SRAM line buffers with the window write and the G window.
module cac_line_buffer #(
  parameter WINDOW_COLS = 10
) (
  input clk,
  input rst,
  input scan_en,
  input s1_step,
  input [6:0] s1_pair,
  input [3:0] s1_sram,
  input s1_write,
  input [59:0] s1_data,
  input [11:0] s1_g_sel,
  output s2_win_en,
  output [3:0] s2_win_slot,
  output [199:0] s2_win_r,
  output [199:0] s2_win_b,
  input s3_read,
  output [119:0] s4_g_window
);

localparam SLOTS = WINDOW_COLS / 2;
localparam H = (WINDOW_COLS - 4) / 2;
localparam LAG = H / 2 + 1;

// WINDOW SLOT OF A PAIR
// Pair mod SLOTS, taken one pair bit at a time from the top.
function [2:0] slot_of;
  input [6:0] pair;
  integer index;
  reg [3:0] partial;
  begin
    partial = 4'd0;
    for (index = 6; index >= 0; index = index - 1) begin
      partial = {partial[2:0], pair[index]};
      if (partial >= SLOTS[3:0])
        partial = partial - SLOTS[3:0];
    end
    slot_of = partial[2:0];
  end
endfunction

// S2 STEP
reg s2_step;

always @(posedge clk) begin
  if (rst)
    s2_step <= 1'b0;
  else
    s2_step <= s1_step;
end

// S2 WRITE DATA AND CONTROL
wire step_clk;
reg [6:0] s2_pair;
reg [3:0] s2_sram;
reg s2_write;
reg [59:0] s2_data;
reg [11:0] s2_g_sel;
reg [2:0] s2_slot;

cac_clock_gate u_step_gate (
  .clk(clk),
  .enable(s1_step | rst),
  .test_enable(scan_en),
  .gated_clk(step_clk)
);

always @(posedge step_clk) begin
  s2_pair <= s1_pair;
  s2_sram <= s1_sram;
  s2_write <= s1_write;
  s2_data <= s1_data;
  s2_g_sel <= s1_g_sel;
  s2_slot <= slot_of(s1_pair);
end

// SRAMS
// Every SRAM is read at E1 of a step, and the one holding row r - 9 is written at E2.
wire s2_store = s2_step & s2_write;
wire sram_clk;
wire [9*64-1:0] read_words;

cac_clock_gate u_sram_gate (
  .clk(clk),
  .enable(s1_step | s2_store | rst),
  .test_enable(scan_en),
  .gated_clk(sram_clk)
);

genvar bank;
generate
  for (bank = 0; bank < 9; bank = bank + 1) begin : g_sram
    localparam [3:0] INDEX = bank;

    cac_sram_128x64 u_sram (
      .clk(sram_clk),
      .scan_en(scan_en),
      .read_enable(s1_step),
      .read_address(s1_pair),
      .read_data(read_words[64*bank +: 64]),
      .write_enable(s2_store & (s2_sram == INDEX)),
      .write_address(s2_pair),
      .write_data({4'd0, s2_data})
    );
  end
endgenerate

// WINDOW WRITE
generate
  for (bank = 0; bank < 9; bank = bank + 1) begin : g_window_write
    assign s2_win_r[20*bank +: 10] = read_words[64*bank +: 10];
    assign s2_win_r[20*bank+10 +: 10] = read_words[64*bank+30 +: 10];
    assign s2_win_b[20*bank +: 10] = read_words[64*bank+20 +: 10];
    assign s2_win_b[20*bank+10 +: 10] = read_words[64*bank+50 +: 10];
  end
endgenerate

assign s2_win_r[199:180] = {s2_data[39:30], s2_data[9:0]};
assign s2_win_b[199:180] = {s2_data[59:50], s2_data[29:20]};
assign s2_win_en = s2_step;
assign s2_win_slot = {1'b0, s2_slot};

// G ROW SELECT
// Row j of the select is row clamp(y - 1 + j), two pixels of G each.
wire [26:0] g_hot;
reg [59:0] g_select;
integer row;
integer sram;

genvar j;
generate
  for (j = 0; j < 3; j = j + 1) begin : g_decode_row
    for (bank = 0; bank < 9; bank = bank + 1) begin : g_decode_bank
      localparam [3:0] INDEX = bank;
      assign g_hot[9*j+bank] = (s2_g_sel[4*j +: 4] == INDEX);
    end
  end
endgenerate

always @(*) begin
  g_select = 60'd0;
  for (row = 0; row < 3; row = row + 1)
    for (sram = 0; sram < 9; sram = sram + 1)
      g_select[20*row +: 20] = g_select[20*row +: 20] | ({20{g_hot[9*row+sram]}} & {read_words[64*sram+40 +: 10], read_words[64*sram+10 +: 10]});
end

// G DELAY LINE
// Stage n holds pair p - n, and the last stage keeps only the odd pixels that the window uses.
wire line_clk;
reg [60*(LAG+1)-1:0] g_line;
reg [29:0] g_last;

cac_clock_gate u_line_gate (
  .clk(clk),
  .enable(s2_step | rst),
  .test_enable(scan_en),
  .gated_clk(line_clk)
);

always @(posedge line_clk) begin
  g_line <= {g_line[60*LAG-1:0], g_select};
  g_last <= {g_line[60*LAG+50 +: 10], g_line[60*LAG+30 +: 10], g_line[60*LAG+10 +: 10]};
end

// G WINDOW
wire window_clk;
wire [119:0] g_window_next;
reg [119:0] g_window;

generate
  for (j = 0; j < 3; j = j + 1) begin : g_window_row
    assign g_window_next[40*j +: 10] = g_last[10*j +: 10];
    assign g_window_next[40*j+10 +: 20] = g_line[60*LAG+20*j +: 20];
    assign g_window_next[40*j+30 +: 10] = g_line[60*(LAG-1)+20*j +: 10];
  end
endgenerate

cac_clock_gate u_window_gate (
  .clk(clk),
  .enable(s3_read | rst),
  .test_enable(scan_en),
  .gated_clk(window_clk)
);

always @(posedge window_clk) begin
  g_window <= g_window_next;
end

assign s4_g_window = g_window;

endmodule
