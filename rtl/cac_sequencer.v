// Step sequencer for tiles, rows and pairs, with flush, padding, drain and credit.
module cac_sequencer #(
    parameter WINDOW_COLS = 10
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // SETTINGS
    input  wire [11:0] tile_rows,
    input  wire [5:0]  frame_tiles,
    input  wire [1:0]  reach_y_m1,
    input  wire        pending_zero,
    input  wire        copy_busy,
    output wire        activate,

    // INPUT BEAT
    input  wire        accept,
    input  wire        beat_valid,
    input  wire [59:0] beat_data,
    input  wire [1:0]  beat_user,
    output wire        beat_take,
    output wire        beat_step,
    output wire        beat_row_end,
    output reg  [1:0]  beat_expect,
    output wire        port_allow,
    input  wire        tuser_error,
    input  wire        tlast_error,

    // CREDIT
    input  wire [4:0]  free_count,
    input  wire        s9_valid,

    // S1 TO THE LINE BUFFER
    output wire        s1_step,
    output wire [6:0]  s1_pair,
    output wire [3:0]  s1_sram,
    output wire        s1_write,
    output wire [59:0] s1_data,
    output wire [11:0] s1_g_sel,

    // S2 TO THE COORDINATE GENERATOR
    output reg         s2_advance,
    output reg  [6:0]  s2_pair,
    output reg  [12:0] s2_row,
    output reg  [3:0]  s2_row_mod9,
    output reg  [11:0] s2_top_row,
    output reg  [5:0]  s2_tile,

    // S3
    output reg         s3_valid,
    output reg  [2:0]  s3_user,  // {tlast, tuser}

    output wire [18:0] status,
    output wire        busy
);

    localparam H = (WINDOW_COLS - 4) / 2;
    localparam LAG = H / 2 + 1;
    localparam [6:0] FIRST_PAIR = 4 + LAG;
    localparam [6:0] LAST_PAIR = 123 + LAG;

    localparam [2:0] ST_FRAME   = 3'd0;  // waiting for a frame start
    localparam [2:0] ST_DISCARD = 3'd1;  // dropping a frame with zero dimensions
    localparam [2:0] ST_TILE    = 3'd2;  // waiting for a tile start
    localparam [2:0] ST_ROW     = 3'd3;
    localparam [2:0] ST_PAD     = 3'd4;
    localparam [2:0] ST_FLUSH   = 3'd5;
    localparam [2:0] ST_DRAIN   = 3'd6;

    localparam [1:0] EXPECT_ROW   = 2'd0;
    localparam [1:0] EXPECT_FRAME = 2'd1;
    localparam [1:0] EXPECT_TILE  = 2'd2;
    localparam [1:0] EXPECT_NONE  = 2'd3;

    reg [2:0]  state;
    reg [5:0]  tile;
    reg [12:0] row;
    reg [3:0]  row_mod9;
    reg [6:0]  pair;
    reg [2:0]  flush_row;
    reg [11:0] top_row;
    reg        closed;
    reg [3:0]  in_flight;

    reg [15:0] frame_count;
    reg [15:0] frame_gray;
    reg        tuser_sticky;
    reg        tlast_sticky;
    reg        dropped_sticky;

    reg        s2_valid;
    reg [2:0]  s2_user;

    // CONDITIONS
    wire frame_start = beat_user[0];
    wire tile_start = (beat_user == 2'b10);
    wire marker = |beat_user;
    wire credit = (free_count > {1'b0, in_flight});

    wire [2:0]  reach_rows = {1'b0, reach_y_m1} + 3'd1;
    wire [12:0] first_out_row = {10'd0, reach_rows} + 13'd1;
    wire [11:0] last_row = tile_rows - 12'd1;
    wire [5:0]  last_tile = frame_tiles - 6'd1;

    wire row_is_last = (row == {1'b0, last_row});
    wire tile_is_last = (tile == last_tile);
    wire flush_row_is_last = (flush_row == reach_rows);
    wire pair_is_end = (pair == 7'd127);

    // STEP DECISION
    reg frame_accept;
    reg beat_drop;
    reg step_beat;
    reg step_pad;
    reg step_flush;

    always @(*) begin
        frame_accept = 1'b0;
        beat_drop = 1'b0;
        step_beat = 1'b0;
        step_pad = 1'b0;
        step_flush = 1'b0;
        case (state)
            ST_FRAME, ST_DISCARD: begin
                if (beat_valid & frame_start) begin
                    frame_accept = ~copy_busy & credit;
                    beat_drop = ~copy_busy & credit & pending_zero;
                    step_beat = ~copy_busy & credit & ~pending_zero;
                end else begin
                    beat_drop = beat_valid;
                end
            end
            ST_TILE: begin
                if (beat_valid & tile_start)
                    step_beat = credit;
                else
                    beat_drop = beat_valid & ~frame_start;
            end
            ST_ROW: begin
                step_beat = beat_valid & ~marker & credit;
            end
            ST_PAD: begin
                step_pad = credit;
            end
            ST_FLUSH: begin
                step_flush = credit;
            end
            default: ;
        endcase
    end

    wire step = step_beat | step_pad | step_flush;
    wire row_done = step & pair_is_end;

    // NEXT STATE
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            ST_FRAME, ST_DISCARD: begin
                if (frame_accept)
                    state_next = pending_zero ? ST_DISCARD : ST_ROW;
            end
            ST_TILE: begin
                if (beat_valid & frame_start)
                    state_next = ST_DRAIN;
                else if (step_beat)
                    state_next = ST_ROW;
            end
            ST_ROW: begin
                if (beat_valid & marker)
                    state_next = (pair == 7'd0) ? ST_FLUSH : ST_PAD;
                else if (row_done & row_is_last)
                    state_next = ST_FLUSH;
            end
            ST_PAD: begin
                if (row_done)
                    state_next = ST_FLUSH;
            end
            ST_FLUSH: begin
                if (row_done & flush_row_is_last)
                    state_next = tile_is_last ? ST_DRAIN : ST_TILE;
            end
            ST_DRAIN: begin
                if (in_flight == 4'd0)
                    state_next = ST_FRAME;
            end
            default: begin
                state_next = ST_FRAME;
            end
        endcase
    end

    // COUNTERS
    reg [5:0]  tile_next;
    reg [12:0] row_next;
    reg [3:0]  row_mod9_next;
    reg [6:0]  pair_next;
    reg [2:0]  flush_row_next;
    reg [11:0] top_row_next;

    always @(*) begin
        tile_next = tile;
        row_next = row;
        row_mod9_next = row_mod9;
        pair_next = pair;
        flush_row_next = flush_row;
        top_row_next = top_row;
        if (frame_accept)
            tile_next = 6'd0;
        if (step)
            pair_next = pair + 7'd1;
        if (row_done) begin
            row_next = row + 13'd1;
            row_mod9_next = (row_mod9 == 4'd8) ? 4'd0 : row_mod9 + 4'd1;
            if (state == ST_FLUSH) begin
                flush_row_next = flush_row + 3'd1;
            end else begin
                flush_row_next = 3'd0;
                top_row_next = row[11:0];
            end
            if ((state == ST_FLUSH) & flush_row_is_last) begin
                row_next = 13'd0;
                row_mod9_next = 4'd0;
                tile_next = tile + 6'd1;
            end
        end
    end

    // CREDIT
    wire       s1_valid;
    wire [3:0] in_flight_next = in_flight + {3'd0, s1_valid} - {3'd0, s9_valid};

    // INPUT PORT
    // Tready is registered, so it falls while the tile's last beat is taken and
    // rises while the last flush step is made.
    wire arriving_last = (state == ST_ROW) & row_is_last & (beat_valid ? (pair == 7'd126) : pair_is_end);
    wire closed_next = (state_next == ST_ROW) & (closed | (accept & arriving_last));
    wire flush_opens = (state_next == ST_FLUSH) & (flush_row_next == reach_rows) & (pair_next == 7'd127) & ~tile_is_last;

    assign port_allow = ((state_next == ST_ROW) & ~closed_next)
                      | (state_next == ST_FRAME)
                      | (state_next == ST_DISCARD)
                      | (state_next == ST_TILE)
                      | flush_opens;

    always @(*) begin
        case (state)
            ST_FRAME: beat_expect = EXPECT_FRAME;
            ST_TILE:  beat_expect = EXPECT_TILE;
            ST_ROW:   beat_expect = EXPECT_ROW;
            default:  beat_expect = EXPECT_NONE;
        endcase
    end

    assign beat_take = step_beat | beat_drop;
    assign beat_step = step_beat;
    assign beat_row_end = pair_is_end;
    assign activate = frame_accept;

    // CONTROL REGISTERS
    wire [15:0] frame_count_next = frame_count + 16'd1;

    always @(posedge clk) begin
        if (rst) begin
            state <= ST_FRAME;
            tile <= 6'd0;
            row <= 13'd0;
            row_mod9 <= 4'd0;
            pair <= 7'd0;
            flush_row <= 3'd0;
            top_row <= 12'd0;
            closed <= 1'b0;
            in_flight <= 4'd0;
        end else begin
            state <= state_next;
            tile <= tile_next;
            row <= row_next;
            row_mod9 <= row_mod9_next;
            pair <= pair_next;
            flush_row <= flush_row_next;
            top_row <= top_row_next;
            closed <= closed_next;
            in_flight <= in_flight_next;
        end
    end

    // STATUS
    always @(posedge clk) begin
        if (rst) begin
            frame_count <= 16'd0;
            frame_gray <= 16'd0;
            tuser_sticky <= 1'b0;
            tlast_sticky <= 1'b0;
            dropped_sticky <= 1'b0;
        end else begin
            if (frame_accept) begin
                frame_count <= frame_count_next;
                frame_gray <= frame_count_next ^ {1'b0, frame_count_next[15:1]};
            end
            tuser_sticky <= tuser_sticky | tuser_error;
            tlast_sticky <= tlast_sticky | tlast_error;
            dropped_sticky <= dropped_sticky | (frame_accept & pending_zero);
        end
    end

    assign status = {dropped_sticky, tlast_sticky, tuser_sticky, frame_gray};

    // S1 OUTPUTS
    wire fill_zero = (state == ST_PAD) | (state == ST_FLUSH);

    assign s1_step = step;
    assign s1_pair = pair;
    assign s1_sram = row_mod9;
    assign s1_write = step_beat | step_pad;
    assign s1_data = fill_zero ? 60'd0 : beat_data;

    // G row selects for output row y = row - R - 1, clamped to 0 and top_row.
    wire [4:0] y_mod9_wide = {1'b0, row_mod9} + 5'd9 - {2'd0, reach_rows} - 5'd1;
    wire [3:0] y_mod9 = (y_mod9_wide >= 5'd9) ? y_mod9_wide[3:0] - 4'd9 : y_mod9_wide[3:0];
    wire [3:0] y_above = (y_mod9 == 4'd0) ? 4'd8 : y_mod9 - 4'd1;
    wire [3:0] y_below = (y_mod9 == 4'd8) ? 4'd0 : y_mod9 + 4'd1;
    wire       first_output_row = (row == first_out_row);
    wire       last_output_row = (state == ST_FLUSH) & flush_row_is_last;

    assign s1_g_sel = {last_output_row ? y_mod9 : y_below,
                       y_mod9,
                       first_output_row ? y_mod9 : y_above};

    // Output pair q = pair - LAG of output row y.
    wire       row_has_output = (row >= first_out_row);
    wire       pair_has_output = (pair >= FIRST_PAIR) & (pair <= LAST_PAIR);
    wire       first_pair = (pair == FIRST_PAIR);
    wire [2:0] s1_user = {pair == LAST_PAIR,
                          first_output_row & first_pair,
                          first_output_row & first_pair & (tile == 6'd0)};

    assign s1_valid = step & row_has_output & pair_has_output;

    // S2 REGISTERS
    wire s2_clk;

    cac_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        if (rst) begin
            s2_pair <= 7'd0;
            s2_row <= 13'd0;
            s2_row_mod9 <= 4'd0;
            s2_top_row <= 12'd0;
            s2_tile <= 6'd0;
            s2_user <= 3'd0;
        end else begin
            s2_pair <= pair;
            s2_row <= row;
            s2_row_mod9 <= row_mod9;
            s2_top_row <= (state == ST_FLUSH) ? top_row : row[11:0];
            s2_tile <= tile;
            s2_user <= s1_user;
        end
    end

    // S2 AND S3 VALID
    always @(posedge clk) begin
        if (rst) begin
            s2_advance <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s3_user <= 3'd0;
        end else begin
            s2_advance <= step;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            if (s2_valid)
                s3_user <= s2_user;
        end
    end

    assign busy = fill_zero | (state == ST_DRAIN) | s2_advance | (in_flight != 4'd0);

endmodule
