// Window register file with sixteen registered read ports.
module cac_window_rf #(
  parameter WINDOW_COLS = 10
) (
  input clk,
  input rst,
  input scan_en,
  input wr_en,
  input [3:0] wr_slot,
  input [199:0] wr_r,
  input [199:0] wr_b,
  input rd_en,
  input [127:0] rd_addr,
  output [159:0] rd_data
);

localparam SLOTS = WINDOW_COLS / 2;
localparam COL_BITS = 4;
localparam ROWS = 10;
localparam CELLS = ROWS * WINDOW_COLS;

// STORAGE
// Slots are not reset because every slot is written before a tap can address it.
wire [SLOTS*200-1:0] slot_r;
wire [SLOTS*200-1:0] slot_b;

genvar slot;
generate
  for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
    localparam [3:0] INDEX = slot;
    wire slot_clk;
    reg [199:0] word_r;
    reg [199:0] word_b;

    cac_clock_gate u_gate (
      .clk(clk),
      .enable((wr_en & (wr_slot == INDEX)) | rst),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always @(posedge slot_clk) begin
      word_r <= wr_r;
      word_b <= wr_b;
    end

    assign slot_r[200*slot +: 200] = word_r;
    assign slot_b[200*slot +: 200] = word_b;
  end
endgenerate

// CELL ORDER
// Cell k = row * WINDOW_COLS + column, where column = 2 * slot + pixel.
wire [CELLS*10-1:0] cell_r;
wire [CELLS*10-1:0] cell_b;

genvar row;
genvar column;
generate
  for (row = 0; row < ROWS; row = row + 1) begin : g_cell_row
    for (column = 0; column < WINDOW_COLS; column = column + 1) begin : g_cell_column
      assign cell_r[10*(row*WINDOW_COLS+column) +: 10] = slot_r[200*(column/2) + 20*row + 10*(column%2) +: 10];
      assign cell_b[10*(row*WINDOW_COLS+column) +: 10] = slot_b[200*(column/2) + 20*row + 10*(column%2) +: 10];
    end
  end
endgenerate

// TAP CLOCKS
// One gate for each half, because the R and B halves are placed apart.
wire tap_clk_r;
wire tap_clk_b;

cac_clock_gate u_gate_r (
  .clk(clk),
  .enable(rd_en | rst),
  .test_enable(scan_en),
  .gated_clk(tap_clk_r)
);

cac_clock_gate u_gate_b (
  .clk(clk),
  .enable(rd_en | rst),
  .test_enable(scan_en),
  .gated_clk(tap_clk_b)
);

// READ PORTS
genvar port;
generate
  for (port = 0; port < 16; port = port + 1) begin : g_port
    wire [3:0] tap_row = rd_addr[8*port+COL_BITS +: 4];
    wire [COL_BITS-1:0] tap_column = rd_addr[8*port +: COL_BITS];
    wire [ROWS-1:0] row_hot;
    wire [WINDOW_COLS-1:0] column_hot;
    wire [CELLS-1:0] select;
    wire [CELLS*10-1:0] source;
    reg [9:0] tap;
    reg [9:0] tap_q;
    integer k;

    // row and column decode
    for (row = 0; row < ROWS; row = row + 1) begin : g_row_hot
      localparam [3:0] ROW_INDEX = row;
      assign row_hot[row] = (tap_row == ROW_INDEX);
    end

    for (column = 0; column < WINDOW_COLS; column = column + 1) begin : g_column_hot
      localparam [COL_BITS-1:0] COLUMN_INDEX = column;
      assign column_hot[column] = (tap_column == COLUMN_INDEX);
    end

    for (row = 0; row < ROWS; row = row + 1) begin : g_select_row
      assign select[row*WINDOW_COLS +: WINDOW_COLS] = column_hot & {WINDOW_COLS{row_hot[row]}};
    end

    // AND-OR over every cell
    always @(*) begin
      tap = 10'd0;
      for (k = 0; k < CELLS; k = k + 1)
        tap = tap | ({10{select[k]}} & source[10*k +: 10]);
    end

    if (port % 8 < 4) begin : g_channel_r
      assign source = cell_r;

      always @(posedge tap_clk_r) begin
        tap_q <= tap;
      end
    end else begin : g_channel_b
      assign source = cell_b;

      always @(posedge tap_clk_b) begin
        tap_q <= tap;
      end
    end

    assign rd_data[10*port +: 10] = tap_q;
  end
endgenerate

endmodule
