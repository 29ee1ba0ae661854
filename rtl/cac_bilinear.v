// Bilinear interpolation of R and B for both pixels of a pair.
module cac_bilinear #(
    parameter SIDE_WIDTH = 123
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  s4_valid,
    input  wire [159:0]          s4_taps,
    input  wire [23:0]           s4_fx,
    input  wire [23:0]           s4_fy,
    input  wire [SIDE_WIDTH-1:0] s4_side,
    output wire                  s6_valid,
    output wire [19:0]           s6_r,
    output wire [19:0]           s6_b,
    output wire [SIDE_WIDTH-1:0] s6_side
);

    // VALID
    reg s5_valid;
    reg s6_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            s5_valid <= 1'b0;
            s6_valid_q <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s6_valid_q <= s5_valid;
        end
    end

    assign s6_valid = s6_valid_q;

    // LEAF CLOCK GATES
    wire horizontal_clk;
    wire vertical_clk;
    wire horizontal_enable = s4_valid | rst;
    wire vertical_enable = s5_valid | rst;

    cac_clock_gate u_horizontal_gate (
        .clk         (clk),
        .enable      (horizontal_enable),
        .test_enable (scan_en),
        .gated_clk   (horizontal_clk)
    );

    cac_clock_gate u_vertical_gate (
        .clk         (clk),
        .enable      (vertical_enable),
        .test_enable (scan_en),
        .gated_clk   (vertical_clk)
    );

    // SIDEBAND
    reg [SIDE_WIDTH-1:0] s5_side;
    reg [SIDE_WIDTH-1:0] s6_side_q;

    always @(posedge horizontal_clk) begin
        if (rst) begin
            s5_side <= {SIDE_WIDTH{1'b0}};
        end else begin
            s5_side <= s4_side;
        end
    end

    always @(posedge vertical_clk) begin
        if (rst) begin
            s6_side_q <= {SIDE_WIDTH{1'b0}};
        end else begin
            s6_side_q <= s5_side;
        end
    end

    assign s6_side = s6_side_q;

    // INTERPOLATORS
    // Interpolator n = pixel * 2 + channel (channel 0 is R, 1 is B). Its taps
    // are the read ports 4n to 4n + 3.
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_interp
            wire [9:0] tap_top_left = s4_taps[(4 * n) * 10 +: 10];
            wire [9:0] tap_top_right = s4_taps[(4 * n + 1) * 10 +: 10];
            wire [9:0] tap_bottom_left = s4_taps[(4 * n + 2) * 10 +: 10];
            wire [9:0] tap_bottom_right = s4_taps[(4 * n + 3) * 10 +: 10];
            wire [5:0] fx = s4_fx[6 * n +: 6];
            wire [6:0] fx_left = 7'd64 - {1'b0, fx};

            // STAGE E4: HORIZONTAL
            wire [16:0] top_sum = tap_top_left * fx_left + tap_top_right * fx + 17'd8;
            wire [16:0] bottom_sum = tap_bottom_left * fx_left + tap_bottom_right * fx + 17'd8;
            wire [11:0] top_value = (top_sum[16:4] > 13'd4095) ? 12'd4095 : top_sum[15:4];
            wire [11:0] bottom_value = (bottom_sum[16:4] > 13'd4095) ? 12'd4095 : bottom_sum[15:4];

            wire unused_top = &{1'b0, top_sum[3:0], bottom_sum[3:0]};

            reg [11:0] s5_top;
            reg [11:0] s5_bottom;
            reg [5:0]  s5_fy;

            always @(posedge horizontal_clk) begin
                if (rst) begin
                    s5_top <= 12'd0;
                    s5_bottom <= 12'd0;
                    s5_fy <= 6'd0;
                end else begin
                    s5_top <= top_value;
                    s5_bottom <= bottom_value;
                    s5_fy <= s4_fy[6 * n +: 6];
                end
            end

            // STAGE E5: VERTICAL
            wire [6:0]  fy_top = 7'd64 - {1'b0, s5_fy};
            wire [18:0] pixel_sum = s5_top * fy_top + s5_bottom * s5_fy + 19'd128;
            wire [9:0]  pixel_value = (pixel_sum[18:8] > 11'd1023) ? 10'd1023 : pixel_sum[17:8];

            wire unused_pixel = &{1'b0, pixel_sum[7:0]};

            reg [9:0] s6_pixel;

            always @(posedge vertical_clk) begin
                if (rst) begin
                    s6_pixel <= 10'd0;
                end else begin
                    s6_pixel <= pixel_value;
                end
            end

            // OUTPUTS
            if (n % 2 == 0) begin : g_red
                assign s6_r[10 * (n / 2) +: 10] = s6_pixel;
            end else begin : g_blue
                assign s6_b[10 * (n / 2) +: 10] = s6_pixel;
            end
        end
    endgenerate

endmodule
