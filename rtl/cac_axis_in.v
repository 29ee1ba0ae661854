// Input skid register with a registered tready and the TUSER and TLAST checks.
module cac_axis_in (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        port_close,
    input  wire        wake,

    input  wire [63:0] s_axis_tdata,
    input  wire [1:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,

    input  wire        port_allow,
    output wire        accept,

    output wire        beat_valid,
    output wire [59:0] beat_data,
    output wire [1:0]  beat_user,
    input  wire        beat_take,
    input  wire        beat_step,
    input  wire        beat_row_end,
    input  wire [1:0]  beat_expect,

    output wire        tuser_error,
    output wire        tlast_error,
    output wire        busy
);

    localparam [1:0] EXPECT_ROW   = 2'd0;
    localparam [1:0] EXPECT_FRAME = 2'd1;
    localparam [1:0] EXPECT_TILE  = 2'd2;

    wire unused_tdata = ^s_axis_tdata[63:60];

    reg        main_valid;
    reg [59:0] main_data;
    reg [1:0]  main_user;
    reg        main_last;

    reg        skid_valid;
    reg [59:0] skid_data;
    reg [1:0]  skid_user;
    reg        skid_last;

    // HANDSHAKE
    assign accept = s_axis_tvalid & s_axis_tready;

    wire main_from_skid = skid_valid & beat_take;
    wire main_from_port = accept & (~main_valid | beat_take);
    wire skid_load = accept & main_valid & ~beat_take;

    wire main_valid_next = skid_valid | (main_valid & ~beat_take) | accept;
    wire skid_valid_next = skid_valid ? ~beat_take : skid_load;

    // Tready also waits for tvalid in this or the last cycle, so that it falls when
    // the source goes quiet and the root gate can close.
    wire tready_next = ~port_close & port_allow & ~skid_valid_next & (s_axis_tvalid | wake);

    always @(posedge clk) begin
        if (rst) begin
            s_axis_tready <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            s_axis_tready <= tready_next;
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // MAIN REGISTER
    wire main_clk;

    cac_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_from_skid | main_from_port | rst),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    always @(posedge main_clk) begin
        if (rst) begin
            main_data <= 60'd0;
            main_user <= 2'd0;
            main_last <= 1'b0;
        end else if (skid_valid) begin
            main_data <= skid_data;
            main_user <= skid_user;
            main_last <= skid_last;
        end else begin
            main_data <= s_axis_tdata[59:0];
            main_user <= s_axis_tuser;
            main_last <= s_axis_tlast;
        end
    end

    // SKID REGISTER
    wire skid_clk;

    cac_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | rst),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        if (rst) begin
            skid_data <= 60'd0;
            skid_user <= 2'd0;
            skid_last <= 1'b0;
        end else begin
            skid_data <= s_axis_tdata[59:0];
            skid_user <= s_axis_tuser;
            skid_last <= s_axis_tlast;
        end
    end

    assign beat_valid = main_valid;
    assign beat_data = main_data;
    assign beat_user = main_user;
    assign busy = main_valid | skid_valid;

    // CHECKS
    reg user_wrong;

    always @(*) begin
        case (beat_expect)
            EXPECT_ROW:   user_wrong = |main_user;
            EXPECT_FRAME: user_wrong = ~main_user[0];
            EXPECT_TILE:  user_wrong = (main_user != 2'b10);
            default:      user_wrong = 1'b0;
        endcase
    end

    assign tuser_error = main_valid & user_wrong;
    assign tlast_error = beat_step & (main_last ^ beat_row_end);

endmodule
