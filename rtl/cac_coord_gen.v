// Radial displacement of R and B, turned into window tap addresses and weights.
module cac_coord_gen #(
    parameter WINDOW_COLS = 10
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [871:0] active,
    input  wire         s2_advance,
    input  wire [6:0]   s2_pair,
    input  wire [12:0]  s2_row,
    input  wire [3:0]   s2_row_mod9,
    input  wire [11:0]  s2_top_row,
    input  wire [5:0]   s2_tile,
    output wire [127:0] s3_rd_addr,
    output wire [23:0]  s3_fx,
    output wire [23:0]  s3_fy
);

    localparam SLOTS = WINDOW_COLS / 2;
    localparam H = (WINDOW_COLS - 4) / 2;
    localparam LAG = H / 2 + 1;
    localparam COL_BITS = 4;

    // Seven register stages, so stage n is loaded DEPTH - n steps before the
    // pair it holds leaves. The column distances are computed again for
    // stage 5 rather than carried through four stages of flops, and the row
    // distance is the same for every pair of the row.
    localparam DEPTH = 7;
    localparam ENTRY_LEAD = DEPTH - 1 - LAG;
    localparam SCALE_LEAD = DEPTH - 5 - LAG;
    localparam LAST_LEAD = LAG - 1;
    localparam LAST_COL = WINDOW_COLS - 1;

    // SETTINGS
    wire [1:0]  reach_y_m1 = active[19:18];
    wire [2:0]  reach_x = active[22:20];
    wire [13:0] centre_x = active[36:23];
    wire [11:0] centre_y = active[48:37];
    wire [4:0]  rsq_shift = active[53:49];

    wire [2:0] reach_rows = {1'b0, reach_y_m1} + 3'd1;
    wire [2:0] reach_cols = (reach_x > H[2:0]) ? H[2:0] : reach_x;
    wire signed [16:0] limit_x = {8'd0, reach_cols, 6'd0};
    wire signed [16:0] limit_y = {8'd0, reach_rows, 6'd0};

    wire unused_settings = &{1'b0, active[871:846], active[17:0]};

    // LEAF CLOCK GATE
    wire coord_clk;
    wire coord_enable = s2_advance | rst;

    cac_clock_gate u_gate (
        .clk         (clk),
        .enable      (coord_enable),
        .test_enable (scan_en),
        .gated_clk   (coord_clk)
    );

    // POSITION
    wire [6:0]  entry_pair = s2_pair + ENTRY_LEAD[6:0];
    wire [6:0]  scale_pair = s2_pair + SCALE_LEAD[6:0];
    wire [14:0] tile_origin = {1'b0, s2_tile, 8'd0} - {5'd0, s2_tile, 4'd0};
    wire [14:0] entry_dxr = tile_origin + {7'd0, entry_pair, 1'b0} - 15'd8 - {1'b0, centre_x};
    wire [14:0] scale_dxr = tile_origin + {7'd0, scale_pair, 1'b0} - 15'd8 - {1'b0, centre_x};
    wire [13:0] output_row = {1'b0, s2_row} - {11'd0, reach_rows} - 14'd1;
    wire [12:0] row_dyr = output_row[12:0] - {1'b0, centre_y};

    // STAGE 1: DISTANCE FROM CENTRE
    reg signed [14:0] st1_dxr0;
    reg signed [14:0] st1_dxr1;
    reg signed [12:0] st1_dyr;

    always @(posedge coord_clk) begin
        if (rst) begin
            st1_dxr0 <= 15'sd0;
            st1_dxr1 <= 15'sd0;
            st1_dyr <= 13'sd0;
        end else begin
            st1_dxr0 <= entry_dxr;
            st1_dxr1 <= entry_dxr + 15'd1;
            st1_dyr <= row_dyr;
        end
    end

    // STAGE 2: RADIUS SQUARED
    // Kept at 29 bits, since a centre_x beyond the widest frame (15,359) can
    // push rsq past 2^28.
    wire signed [28:0] square_x0 = st1_dxr0 * st1_dxr0;
    wire signed [28:0] square_x1 = st1_dxr1 * st1_dxr1;
    wire signed [24:0] square_y = st1_dyr * st1_dyr;
    wire [28:0] rsq0 = square_x0 + {4'd0, square_y};
    wire [28:0] rsq1 = square_x1 + {4'd0, square_y};

    reg [28:0] st2_rsq0;
    reg [28:0] st2_rsq1;

    always @(posedge coord_clk) begin
        if (rst) begin
            st2_rsq0 <= 29'd0;
            st2_rsq1 <= 29'd0;
        end else begin
            st2_rsq0 <= rsq0;
            st2_rsq1 <= rsq1;
        end
    end

    // STAGE 3: TABLE INDEX AND FRACTION
    wire [28:0] shifted0 = st2_rsq0 >> rsq_shift;
    wire [28:0] shifted1 = st2_rsq1 >> rsq_shift;
    wire [13:0] radius0 = (shifted0 > 29'd8192) ? 14'd8192 : shifted0[13:0];
    wire [13:0] radius1 = (shifted1 > 29'd8192) ? 14'd8192 : shifted1[13:0];

    reg [5:0] st3_index0;
    reg [5:0] st3_index1;
    reg [7:0] st3_frac0;
    reg [7:0] st3_frac1;

    always @(posedge coord_clk) begin
        if (rst) begin
            st3_index0 <= 6'd0;
            st3_index1 <= 6'd0;
            st3_frac0 <= 8'd0;
            st3_frac1 <= 8'd0;
        end else begin
            st3_index0 <= radius0[13:8];
            st3_index1 <= radius1[13:8];
            st3_frac0 <= radius0[7:0];
            st3_frac1 <= radius1[7:0];
        end
    end

    // STAGE 4: FRACTION
    reg [7:0] st4_frac0;
    reg [7:0] st4_frac1;

    always @(posedge coord_clk) begin
        if (rst) begin
            st4_frac0 <= 8'd0;
            st4_frac1 <= 8'd0;
        end else begin
            st4_frac0 <= st3_frac0;
            st4_frac1 <= st3_frac1;
        end
    end

    // STAGE 5: COLUMN DISTANCE AGAIN
    reg signed [14:0] st5_dxr0;
    reg signed [14:0] st5_dxr1;

    always @(posedge coord_clk) begin
        if (rst) begin
            st5_dxr0 <= 15'sd0;
            st5_dxr1 <= 15'sd0;
        end else begin
            st5_dxr0 <= scale_dxr;
            st5_dxr1 <= scale_dxr + 15'd1;
        end
    end

    // STAGE 6: WINDOW COLUMN AND ROW CONTEXT
    // Taken from the step before the last, which is in the same row for
    // every output pair.
    wire [6:0]  late_pair = s2_pair - LAST_LEAD[6:0];
    wire [6:0]  late_slot = late_pair % SLOTS[6:0];

    wire unused_slot = &{1'b0, late_slot[6:COL_BITS-1]};

    reg [COL_BITS-2:0] st6_slot;
    reg signed [13:0]  st6_row;
    reg [11:0]         st6_top_row;
    reg [3:0]          st6_write_row;
    reg [3:0]          st6_write_sram;

    always @(posedge coord_clk) begin
        if (rst) begin
            st6_slot <= {(COL_BITS-1){1'b0}};
            st6_row <= 14'sd0;
            st6_top_row <= 12'd0;
            st6_write_row <= 4'd0;
            st6_write_sram <= 4'd0;
        end else begin
            st6_slot <= late_slot[COL_BITS-2:0];
            st6_row <= output_row;
            st6_top_row <= s2_top_row;
            st6_write_row <= s2_row[3:0];
            st6_write_sram <= s2_row_mod9;
        end
    end

    // LANES
    // Lane n = pixel * 2 + channel (channel 0 is R, 1 is B).
    genvar lane;
    genvar entry;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            localparam PIXEL = lane / 2;
            localparam CHANNEL = lane % 2;
            localparam TABLE_BASE = (CHANNEL == 0) ? 54 : 450;

            // STAGE 4: TABLE LOOKUP
            // The index is 32 only when the radius is saturated, so bit 5
            // alone selects the last entry, which also stands for entry 33.
            wire [11:0] table_entry [0:31];
            wire [11:0] table_next [0:31];
            for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
                assign table_entry[entry] = active[TABLE_BASE + 12 * entry +: 12];
                assign table_next[entry] = active[TABLE_BASE + 12 * (entry + 1) +: 12];
            end
            wire [11:0] table_last = active[TABLE_BASE + 12 * 32 +: 12];

            wire [5:0]         index = (PIXEL == 0) ? st3_index0 : st3_index1;
            wire signed [11:0] entry_low = index[5] ? table_last : table_entry[index[4:0]];
            wire signed [11:0] entry_high = index[5] ? table_last : table_next[index[4:0]];
            wire signed [12:0] entry_step = entry_high - entry_low;

            reg signed [11:0] st4_entry;
            reg signed [12:0] st4_step;

            always @(posedge coord_clk) begin
                if (rst) begin
                    st4_entry <= 12'sd0;
                    st4_step <= 13'sd0;
                end else begin
                    st4_entry <= entry_low;
                    st4_step <= entry_step;
                end
            end

            // STAGE 5: SCALE INTERPOLATION
            wire [7:0]         frac = (PIXEL == 0) ? st4_frac0 : st4_frac1;
            wire signed [21:0] slope_product = st4_step * $signed({1'b0, frac});
            wire signed [21:0] slope_rounded = slope_product + 22'sd128;
            wire signed [13:0] slope = slope_rounded[21:8];
            wire signed [14:0] scale_sum = {{3{st4_entry[11]}}, st4_entry} + {slope[13], slope};
            wire               scale_high = scale_sum > 15'sd2047;
            wire               scale_low = scale_sum < -15'sd2048;
            wire signed [11:0] scale = scale_high ? 12'sd2047 : (scale_low ? -12'sd2048 : scale_sum[11:0]);

            reg signed [11:0] st5_scale;

            always @(posedge coord_clk) begin
                if (rst) begin
                    st5_scale <= 12'sd0;
                end else begin
                    st5_scale <= scale;
                end
            end

            // STAGE 6: DISPLACEMENT
            wire signed [14:0] dxr = (PIXEL == 0) ? st5_dxr0 : st5_dxr1;
            wire signed [26:0] shift_x_product = dxr * st5_scale;
            wire signed [26:0] shift_x_rounded = shift_x_product + 27'sd512;
            wire signed [16:0] shift_x = shift_x_rounded[26:10];
            wire signed [16:0] ddx = (shift_x > limit_x) ? limit_x : ((shift_x < -limit_x) ? -limit_x : shift_x);

            wire signed [24:0] shift_y_product = st1_dyr * st5_scale;
            wire signed [24:0] shift_y_rounded = shift_y_product + 25'sd512;
            wire signed [16:0] shift_y = {{2{shift_y_rounded[24]}}, shift_y_rounded[24:10]};
            wire signed [16:0] ddy = (shift_y > limit_y) ? limit_y : ((shift_y < -limit_y) ? -limit_y : shift_y);

            wire unused_lane = &{1'b0, slope_rounded[7:0], shift_x_rounded[9:0], shift_y_rounded[9:0], ddx[16:10], ddy[16:10]};

            reg signed [9:0] st6_ddx;
            reg signed [9:0] st6_ddy;

            always @(posedge coord_clk) begin
                if (rst) begin
                    st6_ddx <= 10'sd0;
                    st6_ddy <= 10'sd0;
                end else begin
                    st6_ddx <= ddx[9:0];
                    st6_ddy <= ddy[9:0];
                end
            end

            // STAGE 7: TAP ADDRESSES
            wire signed [5:0] column_base = {2'b00, st6_slot, PIXEL == 1};
            wire signed [5:0] column_sum = column_base + {{2{st6_ddx[9]}}, st6_ddx[9:6]};
            wire [COL_BITS-1:0] column_under = column_sum[COL_BITS-1:0] + WINDOW_COLS[COL_BITS-1:0];
            wire [COL_BITS-1:0] column_over = column_sum[COL_BITS-1:0] - WINDOW_COLS[COL_BITS-1:0];
            wire [COL_BITS-1:0] column_left = column_sum[5] ? column_under : ((column_sum[4:0] >= WINDOW_COLS[4:0]) ? column_over : column_sum[COL_BITS-1:0]);
            wire [COL_BITS-1:0] column_right = (column_left == LAST_COL[COL_BITS-1:0]) ? {COL_BITS{1'b0}} : column_left + 1'b1;

            wire signed [13:0] top_source = st6_row + {{10{st6_ddy[9]}}, st6_ddy[9:6]};
            wire signed [13:0] bottom_source = top_source + 14'sd1;
            wire               top_below = top_source[13];
            wire               top_above = !top_source[13] && (top_source[12:0] > {1'b0, st6_top_row});
            wire               bottom_below = bottom_source[13];
            wire               bottom_above = !bottom_source[13] && (bottom_source[12:0] > {1'b0, st6_top_row});
            wire [3:0]         top_low = top_below ? 4'd0 : (top_above ? st6_top_row[3:0] : top_source[3:0]);
            wire [3:0]         bottom_low = bottom_below ? 4'd0 : (bottom_above ? st6_top_row[3:0] : bottom_source[3:0]);

            // Row slot 9 holds the row being written, SRAM (r - d) mod 9 the
            // older rows.
            wire [3:0] top_age = st6_write_row - top_low;
            wire [3:0] bottom_age = st6_write_row - bottom_low;
            wire [4:0] top_wrap = {1'b0, st6_write_sram} - {1'b0, top_age};
            wire [4:0] bottom_wrap = {1'b0, st6_write_sram} - {1'b0, bottom_age};
            wire [3:0] top_sram = top_wrap[4] ? top_wrap[3:0] + 4'd9 : top_wrap[3:0];
            wire [3:0] bottom_sram = bottom_wrap[4] ? bottom_wrap[3:0] + 4'd9 : bottom_wrap[3:0];
            wire [3:0] top_slot = (top_age == 4'd0) ? 4'd9 : top_sram;
            wire [3:0] bottom_slot = (bottom_age == 4'd0) ? 4'd9 : bottom_sram;

            reg [3:0]          st7_top_slot;
            reg [3:0]          st7_bottom_slot;
            reg [COL_BITS-1:0] st7_left;
            reg [COL_BITS-1:0] st7_right;
            reg [5:0]          st7_fx;
            reg [5:0]          st7_fy;

            always @(posedge coord_clk) begin
                if (rst) begin
                    st7_top_slot <= 4'd0;
                    st7_bottom_slot <= 4'd0;
                    st7_left <= {COL_BITS{1'b0}};
                    st7_right <= {COL_BITS{1'b0}};
                    st7_fx <= 6'd0;
                    st7_fy <= 6'd0;
                end else begin
                    st7_top_slot <= top_slot;
                    st7_bottom_slot <= bottom_slot;
                    st7_left <= column_left;
                    st7_right <= column_right;
                    st7_fx <= st6_ddx[5:0];
                    st7_fy <= st6_ddy[5:0];
                end
            end

            // OUTPUTS
            // Taps 0 to 3 are (ix, ya), (ix + 1, ya), (ix, yb), (ix + 1, yb).
            assign s3_rd_addr[(PIXEL * 8 + CHANNEL * 4) * 8 +: 32] = {st7_bottom_slot, st7_right, st7_bottom_slot, st7_left, st7_top_slot, st7_right, st7_top_slot, st7_left};
            assign s3_fx[6 * lane +: 6] = st7_fx;
            assign s3_fy[6 * lane +: 6] = st7_fy;
        end
    endgenerate

endmodule
