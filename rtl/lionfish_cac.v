// Lionfish-CAC lateral chromatic aberration corrector, two pixels per clock.
module lionfish_cac #(
    parameter WINDOW_COLS = 10
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] s_axis_tdata,
    input  wire [1:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    output wire [63:0] m_axis_tdata,
    output wire [1:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        cfg_sdi,
    input  wire        cfg_load,
    output wire        cfg_sdo,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam SIDE_WIDTH = 3 + 120;

    // SCAN
    wire unused_scan_in = ^scan_in;

    assign scan_out = 8'd0;

    // RESETS
    wire [2:0] core_reset;
    wire [1:0] ring_reset;

    cac_reset_sync #(
        .STAGES (3)
    ) u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .rst_stage (core_reset)
    );

    cac_reset_sync #(
        .STAGES (2)
    ) u_ring_reset_sync (
        .clk       (cfg_clk),
        .rst_n     (cfg_rst_n),
        .rst_stage (ring_reset)
    );

    wire unused_first_stages = core_reset[0] ^ ring_reset[0];
    wire port_close = core_reset[1];
    wire rst = core_reset[2];
    wire cfg_rst = ring_reset[1];

    // ROOT CLOCK GATE
    wire core_clk;
    wire input_busy;
    wire sequencer_busy;
    wire output_busy;
    wire copy_busy;
    reg  wake;

    always @(posedge clk) begin
        wake <= s_axis_tvalid;
    end

    wire root_enable = wake | s_axis_tready | input_busy | sequencer_busy | output_busy | copy_busy | rst;

    cac_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    // SETTINGS RING
    wire [871:0] active;
    wire [18:0]  status;
    wire         activate;
    wire         pending_zero;

    cac_cfg_ring u_cfg_ring (
        .clk          (clk),
        .gated_clk    (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .cfg_clk      (cfg_clk),
        .cfg_rst      (cfg_rst),
        .cfg_sdi      (cfg_sdi),
        .cfg_load     (cfg_load),
        .cfg_sdo      (cfg_sdo),
        .status       (status),
        .activate     (activate),
        .active       (active),
        .pending_zero (pending_zero),
        .copy_busy    (copy_busy)
    );

    // INPUT PORT
    wire        port_allow;
    wire        accept;
    wire        beat_valid;
    wire [59:0] beat_data;
    wire [1:0]  beat_user;
    wire        beat_take;
    wire        beat_step;
    wire        beat_row_end;
    wire [1:0]  beat_expect;
    wire        tuser_error;
    wire        tlast_error;

    cac_axis_in u_axis_in (
        .clk           (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .port_close    (port_close),
        .wake          (wake),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .port_allow    (port_allow),
        .accept        (accept),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_user     (beat_user),
        .beat_take     (beat_take),
        .beat_step     (beat_step),
        .beat_row_end  (beat_row_end),
        .beat_expect   (beat_expect),
        .tuser_error   (tuser_error),
        .tlast_error   (tlast_error),
        .busy          (input_busy)
    );

    // SEQUENCER
    wire [4:0]  free_count;
    wire        s9_valid;
    wire        s1_step;
    wire [6:0]  s1_pair;
    wire [3:0]  s1_sram;
    wire        s1_write;
    wire [59:0] s1_data;
    wire [11:0] s1_g_sel;
    wire        s2_advance;
    wire [6:0]  s2_pair;
    wire [12:0] s2_row;
    wire [3:0]  s2_row_mod9;
    wire [11:0] s2_top_row;
    wire [5:0]  s2_tile;
    wire        s3_valid;
    wire [2:0]  s3_user;

    cac_sequencer #(
        .WINDOW_COLS (WINDOW_COLS)
    ) u_sequencer (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .tile_rows    (active[11:0]),
        .frame_tiles  (active[17:12]),
        .reach_y_m1   (active[19:18]),
        .pending_zero (pending_zero),
        .copy_busy    (copy_busy),
        .activate     (activate),
        .accept       (accept),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_user    (beat_user),
        .beat_take    (beat_take),
        .beat_step    (beat_step),
        .beat_row_end (beat_row_end),
        .beat_expect  (beat_expect),
        .port_allow   (port_allow),
        .tuser_error  (tuser_error),
        .tlast_error  (tlast_error),
        .free_count   (free_count),
        .s9_valid     (s9_valid),
        .s1_step      (s1_step),
        .s1_pair      (s1_pair),
        .s1_sram      (s1_sram),
        .s1_write     (s1_write),
        .s1_data      (s1_data),
        .s1_g_sel     (s1_g_sel),
        .s2_advance   (s2_advance),
        .s2_pair      (s2_pair),
        .s2_row       (s2_row),
        .s2_row_mod9  (s2_row_mod9),
        .s2_top_row   (s2_top_row),
        .s2_tile      (s2_tile),
        .s3_valid     (s3_valid),
        .s3_user      (s3_user),
        .status       (status),
        .busy         (sequencer_busy)
    );

    // LINE BUFFERS AND WINDOW
    wire         s2_win_en;
    wire [3:0]   s2_win_slot;
    wire [199:0] s2_win_r;
    wire [199:0] s2_win_b;
    wire [127:0] s3_rd_addr;
    wire [159:0] s4_taps;
    wire [119:0] s4_g_window;

    cac_line_buffer #(
        .WINDOW_COLS (WINDOW_COLS)
    ) u_line_buffer (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .s1_step     (s1_step),
        .s1_pair     (s1_pair),
        .s1_sram     (s1_sram),
        .s1_write    (s1_write),
        .s1_data     (s1_data),
        .s1_g_sel    (s1_g_sel),
        .s2_win_en   (s2_win_en),
        .s2_win_slot (s2_win_slot),
        .s2_win_r    (s2_win_r),
        .s2_win_b    (s2_win_b),
        .s3_read     (s3_valid),
        .s4_g_window (s4_g_window)
    );

    cac_window_rf #(
        .WINDOW_COLS (WINDOW_COLS)
    ) u_window_rf (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .wr_en   (s2_win_en),
        .wr_slot (s2_win_slot),
        .wr_r    (s2_win_r),
        .wr_b    (s2_win_b),
        .rd_en   (s3_valid),
        .rd_addr (s3_rd_addr),
        .rd_data (s4_taps)
    );

    // COORDINATES
    wire [23:0] s3_fx;
    wire [23:0] s3_fy;

    cac_coord_gen #(
        .WINDOW_COLS (WINDOW_COLS)
    ) u_coord_gen (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .active      (active),
        .s2_advance  (s2_advance),
        .s2_pair     (s2_pair),
        .s2_row      (s2_row),
        .s2_row_mod9 (s2_row_mod9),
        .s2_top_row  (s2_top_row),
        .s2_tile     (s2_tile),
        .s3_rd_addr  (s3_rd_addr),
        .s3_fx       (s3_fx),
        .s3_fy       (s3_fy)
    );

    // S3 TO S4 REGISTERS
    reg        s4_valid;
    reg [23:0] s4_fx;
    reg [23:0] s4_fy;
    reg [2:0]  s4_user;
    wire       s4_clk;

    always @(posedge core_clk) begin
        if (rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    cac_clock_gate u_s4_gate (
        .clk         (core_clk),
        .enable      (s3_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always @(posedge s4_clk) begin
        if (rst) begin
            s4_fx <= 24'd0;
            s4_fy <= 24'd0;
            s4_user <= 3'd0;
        end else begin
            s4_fx <= s3_fx;
            s4_fy <= s3_fy;
            s4_user <= s3_user;
        end
    end

    // INTERPOLATION
    wire                  s6_valid;
    wire [19:0]           s6_r;
    wire [19:0]           s6_b;
    wire [SIDE_WIDTH-1:0] s6_side;

    cac_bilinear #(
        .SIDE_WIDTH (SIDE_WIDTH)
    ) u_bilinear (
        .clk      (core_clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .s4_valid (s4_valid),
        .s4_taps  (s4_taps),
        .s4_fx    (s4_fx),
        .s4_fy    (s4_fy),
        .s4_side  ({s4_user, s4_g_window}),
        .s6_valid (s6_valid),
        .s6_r     (s6_r),
        .s6_b     (s6_b),
        .s6_side  (s6_side)
    );

    // FRINGE SUPPRESSION
    wire [59:0] s9_data;
    wire [2:0]  s9_user;

    cac_fringe u_fringe (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .active      (active),
        .s6_valid    (s6_valid),
        .s6_r        (s6_r),
        .s6_b        (s6_b),
        .s6_g_window (s6_side[119:0]),
        .s6_user     (s6_side[122:120]),
        .s9_valid    (s9_valid),
        .s9_data     (s9_data),
        .s9_user     (s9_user)
    );

    // OUTPUT PORT
    cac_axis_out u_axis_out (
        .clk           (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .port_close    (port_close),
        .in_valid      (s9_valid),
        .in_data       (s9_data),
        .in_user       (s9_user),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .free_count    (free_count),
        .busy          (output_busy)
    );

endmodule
