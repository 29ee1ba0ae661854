// Pulls R and B toward G where a purple fringe lies on a strong G edge.
module cac_fringe (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [871:0] active,
    input  wire         s6_valid,
    input  wire [19:0]  s6_r,
    input  wire [19:0]  s6_b,
    input  wire [119:0] s6_g_window,
    input  wire [2:0]   s6_user,
    output wire         s9_valid,
    output wire [59:0]  s9_data,
    output wire [2:0]   s9_user
);

    // SETTINGS
    wire       fringe_enable = active[846];
    wire [9:0] grad_threshold = active[856:847];
    wire [9:0] hue_threshold = active[866:857];
    wire [4:0] fringe_strength = active[871:867];

    wire [4:0] strength = (fringe_strength > 5'd16) ? 5'd16 : fringe_strength;
    wire signed [10:0] hue_limit = {1'b0, hue_threshold};

    wire unused_settings = &{1'b0, active[845:0]};

    // VALID
    reg s7_valid;
    reg s8_valid;
    reg s9_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            s7_valid <= 1'b0;
            s8_valid <= 1'b0;
            s9_valid_q <= 1'b0;
        end else begin
            s7_valid <= s6_valid;
            s8_valid <= s7_valid;
            s9_valid_q <= s8_valid;
        end
    end

    assign s9_valid = s9_valid_q;

    // LEAF CLOCK GATES
    wire sobel_clk;
    wire threshold_clk;
    wire result_clk;
    wire sobel_enable = s6_valid | rst;
    wire threshold_enable = s7_valid | rst;
    wire result_enable = s8_valid | rst;

    cac_clock_gate u_sobel_gate (
        .clk         (clk),
        .enable      (sobel_enable),
        .test_enable (scan_en),
        .gated_clk   (sobel_clk)
    );

    cac_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_enable),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    cac_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // USER BITS
    reg [2:0] s7_user;
    reg [2:0] s8_user;
    reg [2:0] s9_user_q;

    always @(posedge sobel_clk) begin
        if (rst) begin
            s7_user <= 3'd0;
        end else begin
            s7_user <= s6_user;
        end
    end

    always @(posedge threshold_clk) begin
        if (rst) begin
            s8_user <= 3'd0;
        end else begin
            s8_user <= s7_user;
        end
    end

    always @(posedge result_clk) begin
        if (rst) begin
            s9_user_q <= 3'd0;
        end else begin
            s9_user_q <= s8_user;
        end
    end

    assign s9_user = s9_user_q;

    // PIXELS
    // Pixel k sits at window column k + 1, and window row j is row y - 1 + j.
    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_pixel
            wire [9:0] g_up_left = s6_g_window[(k) * 10 +: 10];
            wire [9:0] g_up = s6_g_window[(k + 1) * 10 +: 10];
            wire [9:0] g_up_right = s6_g_window[(k + 2) * 10 +: 10];
            wire [9:0] g_left = s6_g_window[(4 + k) * 10 +: 10];
            wire [9:0] g_centre = s6_g_window[(4 + k + 1) * 10 +: 10];
            wire [9:0] g_right = s6_g_window[(4 + k + 2) * 10 +: 10];
            wire [9:0] g_down_left = s6_g_window[(8 + k) * 10 +: 10];
            wire [9:0] g_down = s6_g_window[(8 + k + 1) * 10 +: 10];
            wire [9:0] g_down_right = s6_g_window[(8 + k + 2) * 10 +: 10];
            wire [9:0] red_in = s6_r[10 * k +: 10];
            wire [9:0] blue_in = s6_b[10 * k +: 10];

            // STAGE E6: SOBEL SUMS AND HUE DIFFERENCES
            wire [12:0] right_sum = {3'd0, g_up_right} + {2'd0, g_right, 1'b0} + {3'd0, g_down_right};
            wire [12:0] left_sum = {3'd0, g_up_left} + {2'd0, g_left, 1'b0} + {3'd0, g_down_left};
            wire [12:0] down_sum = {3'd0, g_down_left} + {2'd0, g_down, 1'b0} + {3'd0, g_down_right};
            wire [12:0] up_sum = {3'd0, g_up_left} + {2'd0, g_up, 1'b0} + {3'd0, g_up_right};
            wire [12:0] gx = right_sum - left_sum;
            wire [12:0] gy = down_sum - up_sum;
            wire [10:0] red_diff = {1'b0, red_in} - {1'b0, g_centre};
            wire [10:0] blue_diff = {1'b0, blue_in} - {1'b0, g_centre};

            // gx and gy always have the same parity, so gx keeps no bit 0.
            wire unused_parity = gx[0];

            reg [12:1]        s7_gx;
            reg signed [12:0] s7_gy;
            reg signed [10:0] s7_dr;
            reg signed [10:0] s7_db;
            reg [9:0]         s7_r;
            reg [9:0]         s7_b;
            reg [9:0]         s7_g;

            always @(posedge sobel_clk) begin
                if (rst) begin
                    s7_gx <= 12'd0;
                    s7_gy <= 13'sd0;
                    s7_dr <= 11'sd0;
                    s7_db <= 11'sd0;
                    s7_r <= 10'd0;
                    s7_b <= 10'd0;
                    s7_g <= 10'd0;
                end else begin
                    s7_gx <= gx[12:1];
                    s7_gy <= gy;
                    s7_dr <= red_diff;
                    s7_db <= blue_diff;
                    s7_r <= red_in;
                    s7_b <= blue_in;
                    s7_g <= g_centre;
                end
            end

            // STAGE E7: GRADIENT, TESTS AND PULL
            wire [12:0] gx_full = {s7_gx, s7_gy[0]};
            wire [12:0] gx_size = gx_full[12] ? -gx_full : gx_full;
            wire [12:0] gy_size = s7_gy[12] ? -s7_gy : s7_gy;
            wire [13:0] grad_sum = {1'b0, gx_size} + {1'b0, gy_size} + 14'd4;
            wire [9:0]  grad = (grad_sum[13:3] > 11'd1023) ? 10'd1023 : grad_sum[12:3];
            wire        fire = fringe_enable && (grad > grad_threshold) && (s7_dr > hue_limit) && (s7_db > hue_limit);

            wire signed [16:0] red_product = s7_dr * $signed({1'b0, strength});
            wire signed [16:0] blue_product = s7_db * $signed({1'b0, strength});
            wire signed [16:0] red_rounded = red_product + 17'sd8;
            wire signed [16:0] blue_rounded = blue_product + 17'sd8;

            // The pull never exceeds 1023 in magnitude, so 11 bits hold it.
            wire unused_rounding = &{1'b0, grad_sum[2:0], red_rounded[16:15], red_rounded[3:0], blue_rounded[16:15], blue_rounded[3:0]};

            reg               s8_fire;
            reg signed [10:0] s8_pull_r;
            reg signed [10:0] s8_pull_b;
            reg [9:0]         s8_r;
            reg [9:0]         s8_b;
            reg [9:0]         s8_g;

            always @(posedge threshold_clk) begin
                if (rst) begin
                    s8_fire <= 1'b0;
                    s8_pull_r <= 11'sd0;
                    s8_pull_b <= 11'sd0;
                    s8_r <= 10'd0;
                    s8_b <= 10'd0;
                    s8_g <= 10'd0;
                end else begin
                    s8_fire <= fire;
                    s8_pull_r <= red_rounded[14:4];
                    s8_pull_b <= blue_rounded[14:4];
                    s8_r <= s7_r;
                    s8_b <= s7_b;
                    s8_g <= s7_g;
                end
            end

            // STAGE E8: RESULT
            wire signed [11:0] red_pulled = $signed({2'd0, s8_r}) - s8_pull_r;
            wire signed [11:0] blue_pulled = $signed({2'd0, s8_b}) - s8_pull_b;
            wire [9:0] red_clamped = red_pulled[11] ? 10'd0 : ((red_pulled > 12'sd1023) ? 10'd1023 : red_pulled[9:0]);
            wire [9:0] blue_clamped = blue_pulled[11] ? 10'd0 : ((blue_pulled > 12'sd1023) ? 10'd1023 : blue_pulled[9:0]);
            wire [9:0] red_out = s8_fire ? red_clamped : s8_r;
            wire [9:0] blue_out = s8_fire ? blue_clamped : s8_b;

            reg [29:0] s9_pixel;

            always @(posedge result_clk) begin
                if (rst) begin
                    s9_pixel <= 30'd0;
                end else begin
                    s9_pixel <= {blue_out, s8_g, red_out};
                end
            end

            assign s9_data[30 * k +: 30] = s9_pixel;
        end
    endgenerate

endmodule
