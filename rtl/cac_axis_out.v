// Output FIFO of sixteen beats in front of the registered output port.
module cac_axis_out (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        port_close,

    input  wire        in_valid,
    input  wire [59:0] in_data,
    input  wire [2:0]  in_user,  // {tlast, tuser}

    output wire [63:0] m_axis_tdata,
    output wire [1:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,

    output reg  [4:0]  free_count,  // FIFO and output register
    output wire        busy
);

    localparam DEPTH = 16;
    localparam WORD = 63;
    localparam [4:0] CAPACITY = 5'd17;

    reg [3:0]      write_pointer;
    reg [3:0]      read_pointer;
    reg [4:0]      count;
    reg [WORD-1:0] out_word;

    wire [WORD-1:0]       in_word = {in_user, in_data};
    wire [DEPTH*WORD-1:0] fifo_words;

    // FLOW
    wire take = m_axis_tvalid & m_axis_tready;
    wire out_free = ~m_axis_tvalid | take;
    wire fifo_empty = (count == 5'd0);
    wire pop = out_free & ~fifo_empty;
    wire bypass = out_free & fifo_empty & in_valid;
    wire push = in_valid & ~bypass;

    wire       out_valid_next = ~port_close & (pop | bypass | (m_axis_tvalid & ~take));
    wire [4:0] count_next = count + {4'd0, push} - {4'd0, pop};

    always @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            free_count <= CAPACITY;
        end else begin
            m_axis_tvalid <= out_valid_next;
            write_pointer <= write_pointer + {3'd0, push};
            read_pointer <= read_pointer + {3'd0, pop};
            count <= count_next;
            free_count <= CAPACITY - count_next - {4'd0, out_valid_next};
        end
    end

    assign busy = m_axis_tvalid | ~fifo_empty;

    // FIFO ENTRIES
    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg  [WORD-1:0] word;
            wire            entry_clk;

            cac_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((push & (write_pointer == entry)) | rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst)
                    word <= {WORD{1'b0}};
                else
                    word <= in_word;
            end

            assign fifo_words[entry*WORD +: WORD] = word;
        end
    endgenerate

    // OUTPUT REGISTER
    wire out_clk;

    cac_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop | bypass | rst),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (rst)
            out_word <= {WORD{1'b0}};
        else if (pop)
            out_word <= fifo_words[read_pointer*WORD +: WORD];
        else
            out_word <= in_word;
    end

    assign m_axis_tdata = {4'd0, out_word[59:0]};
    assign m_axis_tuser = out_word[61:60];
    assign m_axis_tlast = out_word[62];

endmodule
