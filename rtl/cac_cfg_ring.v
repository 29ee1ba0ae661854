// Settings ring on cfg_clk with its holding register, and the pending and active copies on clk.
module cac_cfg_ring (
    input  wire         clk,        // ungated core clock
    input  wire         gated_clk,  // root gate output
    input  wire         rst,
    input  wire         scan_en,

    input  wire         cfg_clk,
    input  wire         cfg_rst,
    input  wire         cfg_sdi,
    input  wire         cfg_load,
    output wire         cfg_sdo,

    input  wire [18:0]  status,
    input  wire         activate,
    output reg  [871:0] active,
    output wire         pending_zero,
    output wire         copy_busy
);

    localparam RING_BITS = 891;
    localparam STATUS_BITS = 19;
    localparam SETTING_BITS = RING_BITS - STATUS_BITS;

    // STATUS SYNCHRONIZERS
    wire [STATUS_BITS-1:0] status_sync;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < STATUS_BITS; bit_index = bit_index + 1) begin : g_status_sync
            cac_sync u_sync (
                .clk (cfg_clk),
                .rst (cfg_rst),
                .d   (status[bit_index]),
                .q   (status_sync[bit_index])
            );
        end
    endgenerate

    // RING SHIFT REGISTER
    reg [RING_BITS-1:0] ring;

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            ring <= {RING_BITS{1'b0}};
        else if (cfg_load)
            ring[STATUS_BITS-1:0] <= status_sync;
        else
            ring <= {cfg_sdi, ring[RING_BITS-1:1]};
    end

    assign cfg_sdo = ring[0];

    // HOLDING REGISTER AND LOAD TOGGLE
    reg [SETTING_BITS-1:0] holding;
    reg                    load_toggle;
    wire                   holding_clk;

    cac_clock_gate u_holding_gate (
        .clk         (cfg_clk),
        .enable      (cfg_load | cfg_rst),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always @(posedge holding_clk) begin
        if (cfg_rst)
            holding <= {SETTING_BITS{1'b0}};
        else
            holding <= ring[RING_BITS-1:STATUS_BITS];
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            load_toggle <= 1'b0;
        else if (cfg_load)
            load_toggle <= ~load_toggle;
    end

    // LOAD EDGE DETECTOR
    // These flops are on the ungated clock and not reset by the core reset, so a load
    // is seen while the core is idle or in reset, and one copied before a core reset
    // is not copied again. During a core reset the detector follows the toggle and
    // remembers that it moved, so every load made in the reset is copied once it ends.
    wire toggle_sync;
    wire ring_reset_sync;
    reg  copied_level;
    reg  load_in_reset;

    cac_sync u_toggle_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (load_toggle),
        .q   (toggle_sync)
    );

    cac_sync u_ring_reset_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (cfg_rst),
        .q   (ring_reset_sync)
    );

    // A ring reset of one cfg_clk cycle releases on the edge that clears the toggle, and the
    // two crossings can resolve a cycle apart. The window is held three cycles longer so that
    // the cleared toggle always arrives inside it.
    reg  [2:0] ring_reset_recent;
    wire       ring_reset_window = ring_reset_sync | (|ring_reset_recent);

    always @(posedge clk) begin
        ring_reset_recent <= {ring_reset_recent[1:0], ring_reset_sync};
    end

    wire toggle_moved = toggle_sync != copied_level;
    wire copy_due = (toggle_moved | load_in_reset) & ~ring_reset_window;
    wire copy = copy_due & ~rst;

    // While the ring is in reset the detector follows the toggle, so clearing it is no load.
    always @(posedge clk) begin
        if (ring_reset_window | copy | rst)
            copied_level <= toggle_sync;
    end

    always @(posedge clk) begin
        if (ring_reset_window | copy)
            load_in_reset <= 1'b0;
        else if (rst & toggle_moved)
            load_in_reset <= 1'b1;
    end

    // PENDING COPY
    reg [SETTING_BITS-1:0] pending;
    reg [2:0]              copy_recent;
    wire                   pending_clk;

    cac_clock_gate u_pending_gate (
        .clk         (gated_clk),
        .enable      (copy | rst),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (rst)
            pending <= {SETTING_BITS{1'b0}};
        else
            pending <= holding;
    end

    always @(posedge gated_clk) begin
        if (rst)
            copy_recent <= 3'd0;
        else
            copy_recent <= {copy_recent[1:0], copy};
    end

    assign copy_busy = copy_due | (|copy_recent);
    assign pending_zero = (pending[11:0] == 12'd0) | (pending[17:12] == 6'd0);

    // ACTIVE COPY
    wire active_clk;

    cac_clock_gate u_active_gate (
        .clk         (gated_clk),
        .enable      (activate | rst),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk) begin
        if (rst)
            active <= {SETTING_BITS{1'b0}};
        else
            active <= pending;
    end

endmodule
