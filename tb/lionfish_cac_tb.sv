`timescale 1ns/1ps

module lionfish_cac_tb;

  // CASE FORMAT
  // A program word with bit 67 clear is an input beat {tlast, tuser, tdata}.
  // With bit 67 set it is an operation: code in 63:56, a in 55:32, b in 31:0.
  // An expected word with bit 67 clear is an output beat, else a marker whose
  // kind is in 66:64 (tile header, end of a segment a core reset may cut, end).
  localparam int PROGRAM_SIZE = 32768;
  localparam int EXPECTED_SIZE = 32768;
  localparam int IMAGE_COUNT = 64;
  localparam int RING_BITS = 891;
  localparam int STATUS_BITS = 19;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_WAIT = 8'd1;
  localparam logic [7:0] OP_LOAD = 8'd2;
  localparam logic [7:0] OP_EXPECT = 8'd3;
  localparam logic [7:0] OP_DRAIN = 8'd4;
  localparam logic [7:0] OP_SINK = 8'd5;
  localparam logic [7:0] OP_RESET_AFTER = 8'd6;
  localparam logic [7:0] OP_RESUME = 8'd7;
  localparam logic [7:0] OP_RESET_ASSERT = 8'd8;
  localparam logic [7:0] OP_RESET_RELEASE = 8'd9;
  localparam logic [7:0] OP_SEGMENT = 8'd10;
  localparam logic [7:0] OP_RING_RESET = 8'd11;
  localparam logic [7:0] OP_WAIT_LOAD = 8'd12;
  localparam logic [7:0] OP_MARK = 8'd13;
  localparam logic [7:0] OP_SPACING = 8'd14;

  localparam logic [2:0] KIND_TILE = 3'd0;
  localparam logic [2:0] KIND_STOP = 3'd1;
  localparam logic [2:0] KIND_END = 3'd2;

  localparam int DRAIN_TIMEOUT = 50000;
  localparam int BEAT_TIMEOUT = 20000;

  logic [67:0] program_words [PROGRAM_SIZE];
  logic [67:0] expected_words [EXPECTED_SIZE];
  logic [895:0] images [IMAGE_COUNT];

  // CLOCKS AND DUT
  real period_ns;
  int period_ps;
  string test;
  longint max_cycles;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [63:0] s_tdata = '0;
  logic [1:0] s_tuser = '0;
  logic s_tlast = 1'b0;
  logic s_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [1:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_tready = 1'b1;
  logic cfg_sdi = 1'b0;
  logic cfg_load = 1'b0;
  wire cfg_sdo;
  wire [7:0] scan_out;

  lionfish_cac dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_tdata),
    .s_axis_tuser(s_tuser),
    .s_axis_tlast(s_tlast),
    .s_axis_tvalid(s_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_tready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_sdi(cfg_sdi),
    .cfg_load(cfg_load),
    .cfg_sdo(cfg_sdo),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    fork
      forever begin
        #((period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
      end
    join_none
  end

  // the ring clock starts at an odd phase so it walks across clk
  initial begin
    #3.217;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // CORE RESET WINDOW
  // Counted on clk edges: from the fourth edge that sees rst_n low until the
  // third edge after it rises, no handshake and both ports low.
  longint cycle = 0;
  int reset_edges = 0;
  int open_edges = 100;
  bit initial_reset = 1'b1;
  bit closed;
  longint last_reset_edge = 0;
  bit watch_first_beat = 1'b0;

  // OUTPUT CHECKER STATE
  int pointer = 0;
  int tile_beat = 0;
  longint tile_base = 0;
  int tile_reach = 1;
  int tile_frame = -1;
  bit tile_latency = 1'b0;
  bit tile_timed = 1'b0;
  longint row_start = 0;
  longint row_cycles = 0;
  int rows_measured = 0;
  int latency_frame = -1;
  longint latency_reference = 0;
  longint latency_min [1:4];
  longint latency_max [1:4];
  longint in_time [PROGRAM_SIZE];
  int current_ordinal = 0;
  bit in_taken = 1'b0;
  longint last_in_cycle = 0;
  int spacing_min = 0;
  int spacing_max = 0;
  int spacing_checks = 0;
  int out_beats = 0;
  int in_beats = 0;
  int in_waits = 0;
  int out_waits = 0;

  bit held_valid = 1'b0;
  logic [66:0] held_beat;

  // ROOT GATE PROBE
  // Armed by the end of an idle window. The root clock gate is closed then, so
  // the edge that first sees tvalid reaches only the wake flop, tready rises on
  // the next one and the first beat is taken two edges after tvalid is seen.
  logic [1:0] tvalid_before = 2'b11;  // tvalid at the last two edges
  bit gate_probe_armed = 1'b0;
  longint gate_probe_edge = 0;
  int gate_probes = 0;

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    $fatal(1, "BENCH FAIL %s", reason);
  endtask

  initial begin
    for (int r = 1; r <= 4; r++) begin
      latency_min[r] = 0;
      latency_max[r] = 0;
    end
  end

  task automatic take_headers();
    while (expected_words[pointer][67] && expected_words[pointer][66:64] == KIND_TILE) begin
      tile_base = longint'(expected_words[pointer][31:0]);
      tile_reach = int'(expected_words[pointer][34:32]);
      tile_frame = int'(expected_words[pointer][47:36]);
      tile_latency = expected_words[pointer][48];
      tile_timed = expected_words[pointer][49];
      tile_beat = 0;
      pointer++;
    end
  endtask

  task automatic check_output();
    logic [66:0] got;
    longint latency;
    int ordinal;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    take_headers();
    if (expected_words[pointer][67])
      fail($sformatf("unexpected output beat %0d data %016x tuser %0d tlast %0d",
                     out_beats, m_axis_tdata, m_axis_tuser, m_axis_tlast));
    if (got !== expected_words[pointer][66:0])
      fail($sformatf("output beat %0d (entry %0d, tile row %0d pair %0d): got data %016x tuser %b tlast %b, expected data %016x tuser %b tlast %b",
                     out_beats, pointer, tile_beat / 120, 4 + tile_beat % 120, m_axis_tdata,
                     m_axis_tuser, m_axis_tlast, expected_words[pointer][63:0],
                     expected_words[pointer][65:64], expected_words[pointer][66]));
    if (tile_latency) begin
      ordinal = int'(tile_base) + (tile_beat / 120) * 128 + 4 + tile_beat % 120;
      latency = cycle - in_time[ordinal];
      if (latency > longint'((tile_reach + 1) * 128 + 14))
        fail($sformatf("latency %0d over the limit %0d for R = %0d", latency,
                       (tile_reach + 1) * 128 + 14, tile_reach));
      if (tile_frame != latency_frame) begin
        latency_frame = tile_frame;
        latency_reference = latency;
      end else if (latency != latency_reference)
        fail($sformatf("latency %0d differs from %0d within frame %0d (tile row %0d pair %0d)",
                       latency, latency_reference, tile_frame, tile_beat / 120,
                       4 + tile_beat % 120));
      if (latency_max[tile_reach] == 0 || latency < latency_min[tile_reach])
        latency_min[tile_reach] = latency;
      if (latency > latency_max[tile_reach]) latency_max[tile_reach] = latency;
    end
    if (tile_timed && tile_beat % 120 == 0) begin
      if (tile_beat > 0) begin
        if (cycle - row_start > row_cycles) row_cycles = cycle - row_start;
        rows_measured++;
      end
      row_start = cycle;
    end
    tile_beat++;
    pointer++;
    out_beats++;
  endtask

  // CLOCK EDGE MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles) fail("watchdog: cycle limit reached");

    if (rst_n === 1'b0) begin
      reset_edges++;
      open_edges = 0;
    end else begin
      open_edges++;
      if (open_edges > 3) begin
        reset_edges = 0;
        initial_reset = 1'b0;
      end
      if (open_edges == 3) last_reset_edge = cycle;
    end
    closed = reset_edges >= (initial_reset ? 8 : 4) && open_edges <= 3;

    if (closed) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not low during core reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during core reset");
    end else if (reset_edges == 0 && !initial_reset) begin
      if (s_tvalid && s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        fail("s_axis_tready unknown");
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid unknown");
    end

    // tready falls on the second edge that sees tvalid low
    if (!initial_reset && tvalid_before == 2'b00 && s_axis_tready !== 1'b0)
      fail("s_axis_tready still high on the second edge after s_axis_tvalid fell");

    if (gate_probe_armed && s_tvalid && gate_probe_edge == 0) begin
      if (tvalid_before != 2'b00) fail("root gate probe armed while the source was not quiet");
      gate_probe_edge = cycle;
    end

    // input handshake
    if (s_tvalid && s_axis_tready === 1'b1 && !(reset_edges > 0 && initial_reset)) begin
      if (reset_edges >= 4) fail("input handshake during core reset");
      in_taken = 1'b1;
      in_time[current_ordinal] = cycle;
      in_beats++;
      if (spacing_min > 0) begin
        if (cycle - last_in_cycle < longint'(spacing_min))
          fail($sformatf("beat accepted %0d cycles after the end of a tile, within its flush (%0d)",
                         cycle - last_in_cycle, spacing_min));
        if (spacing_max > 0 && cycle - last_in_cycle > longint'(spacing_max))
          fail($sformatf("beat accepted %0d cycles after the end of a tile, more than %0d",
                         cycle - last_in_cycle, spacing_max));
        spacing_min = 0;
        spacing_checks++;
      end
      last_in_cycle = cycle;
      if (gate_probe_armed) begin
        if (cycle - gate_probe_edge != 2)
          fail($sformatf("first beat after idle taken %0d edges after tvalid was seen, expected 2 with the root clock gate closed",
                         cycle - gate_probe_edge));
        $display("NOTE root gate probe: first beat after idle taken 2 edges after tvalid was seen");
        gate_probe_armed = 1'b0;
        gate_probes++;
      end
      if (watch_first_beat) begin
        $display("NOTE first beat after the reset accepted %0d cycles after the last reset edge",
                 cycle - last_reset_edge);
        watch_first_beat = 1'b0;
      end
    end

    // output protocol and handshake
    if (held_valid && rst_n === 1'b1 && reset_edges == 0) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid dropped before the beat was taken");
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)
        fail("output beat changed before it was taken");
    end
    if (s_tvalid && s_axis_tready !== 1'b1) in_waits++;
    if (m_axis_tvalid === 1'b1 && !m_tready) out_waits++;
    tvalid_before = {tvalid_before[0], s_tvalid};
    held_valid = 1'b0;
    if (m_axis_tvalid === 1'b1 && !initial_reset) begin
      if (reset_edges >= 4) fail("output handshake during core reset");
      if (m_tready) check_output();
      else begin
        held_valid = 1'b1;
        held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      end
    end
  end

  // SINK
  int sink_mode = 0;
  int sink_parameter = 0;
  logic [31:0] sink_state = 32'h2545_f491;

  always @(negedge clk) begin
    sink_state = sink_state ^ (sink_state << 13);
    sink_state = sink_state ^ (sink_state >> 17);
    sink_state = sink_state ^ (sink_state << 5);
    case (sink_mode)
      1: m_tready = int'(sink_state[7:0]) < sink_parameter;
      2: m_tready = (cycle % longint'(sink_parameter >> 16)) >= longint'(sink_parameter & 16'hffff);
      default: m_tready = 1'b1;
    endcase
  end

  // RING MONITOR
  // A copy of the ring follows every cfg_clk edge. The 19 status bits after a
  // load are compared with the expectation that came with that load.
  logic [RING_BITS-1:0] ring_value = '0;
  logic [RING_BITS-1:0] ring_known = '0;
  int ring_reset_edges = 0;
  int ring_open_edges = 100;
  bit status_active = 1'b0;
  int status_count = 0;
  logic [STATUS_BITS-1:0] status_read;
  logic [STATUS_BITS-1:0] expect_value = '0;
  logic [STATUS_BITS-1:0] expect_mask = '0;
  bit expect_step = 1'b0;
  logic [STATUS_BITS-1:0] capture_value;
  logic [STATUS_BITS-1:0] capture_mask;
  bit capture_step;
  int status_checks = 0;
  int ring_bits_checked = 0;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] code);
    logic [15:0] value;
    value[15] = code[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i + 1] ^ code[i];
    return value;
  endfunction

  task automatic check_status();
    logic [15:0] count;
    logic [15:0] wanted;
    count = gray_to_binary(status_read[15:0]);
    wanted = gray_to_binary(capture_value[15:0]);
    $display("NOTE status read: frame_count %0d tuser_error %0d tlast_error %0d frame_dropped %0d",
             count, status_read[16], status_read[17], status_read[18]);
    if (capture_mask[15:0] == 16'hffff && count != wanted && !(capture_step && count == wanted + 1))
      fail($sformatf("frame_count %0d read, expected %0d%s", count, wanted,
                     capture_step ? " or one more" : ""));
    for (int i = 16; i < STATUS_BITS; i++)
      if (capture_mask[i] && status_read[i] !== capture_value[i])
        fail($sformatf("status bit %0d read %b, expected %b", i, status_read[i],
                       capture_value[i]));
    status_checks++;
  endtask

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      ring_reset_edges++;
      ring_open_edges = 0;
      ring_known = '0;
      ring_value = '0;
      status_active = 1'b0;
    end else if (ring_reset_edges > 0 && ring_open_edges < 2) begin
      // the synchronized reset still holds the ring cleared
      ring_open_edges++;
      ring_value = '0;
      ring_known = (ring_open_edges == 2) ? '1 : '0;
      if (ring_open_edges == 2) ring_reset_edges = 0;
    end else if (cfg_load === 1'b1) begin
      ring_known[STATUS_BITS-1:0] = '0;
      status_active = 1'b1;
      status_count = 0;
      capture_value = expect_value;
      capture_mask = expect_mask;
      capture_step = expect_step;
    end else begin
      ring_value = {cfg_sdi, ring_value[RING_BITS-1:1]};
      ring_known = {1'b1, ring_known[RING_BITS-1:1]};
    end
  end

  always @(negedge cfg_clk) begin
    if (status_active) begin
      status_read[status_count] = cfg_sdo;
      status_count++;
      if (status_count == STATUS_BITS) begin
        status_active = 1'b0;
        check_status();
      end
    end else if (ring_known[0]) begin
      if (cfg_sdo !== ring_value[0])
        fail($sformatf("cfg_sdo %b, expected %b", cfg_sdo, ring_value[0]));
      ring_bits_checked++;
    end
  end

  // RING DRIVER
  bit load_busy = 1'b0;
  int loads = 0;

  task automatic ring_load(input int index, input int pulses);
    load_busy = 1'b1;
    @(negedge cfg_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      cfg_sdi = images[index][i];
      cfg_load = 1'b0;
      @(negedge cfg_clk);
    end
    cfg_sdi = 1'b0;
    for (int n = 0; n < pulses; n++) begin
      cfg_load = 1'b1;
      @(negedge cfg_clk);
    end
    cfg_load = 1'b0;
    loads++;
    // the core copies within eight cycles of the load edge
    repeat (12) @(posedge clk);
    load_busy = 1'b0;
  endtask

  task automatic ring_reset(input int length, input bit load_after);
    load_busy = 1'b1;
    @(negedge cfg_clk);
    $display("NOTE ring reset of %0d cfg_clk cycles at cycle %0d", length, cycle);
    cfg_rst_n = 1'b0;
    repeat (length) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    // the synchronized reset holds the ring through the second edge after
    // the release, so the third edge is the first one a load can use
    if (load_after) begin
      @(negedge cfg_clk);
      @(negedge cfg_clk);
      cfg_load = 1'b1;
      @(negedge cfg_clk);
      cfg_load = 1'b0;
      loads++;
    end
    repeat (12) @(posedge clk);
    load_busy = 1'b0;
  endtask

  // CORE RESET DRIVER
  bit abort_request = 1'b0;
  bit reset_busy = 1'b0;

  task automatic phase_delay(input int permille);
    #(period_ns * permille / 1000.0);
  endtask

  task automatic reset_after(input int delay, input int permille);
    reset_busy = 1'b1;
    repeat (delay) @(posedge clk);
    phase_delay(permille);
    rst_n = 1'b0;
    $display("NOTE core reset in traffic at cycle %0d, tvalid in %b out %b, %0d output beats so far",
             cycle, s_tvalid, m_axis_tvalid, out_beats);
    repeat (12) @(posedge clk);
    abort_request = 1'b1;
    reset_busy = 1'b0;
  endtask

  task automatic reset_release(input int delay, input int permille);
    reset_busy = 1'b1;
    repeat (delay) @(posedge clk);
    phase_delay(permille);
    rst_n = 1'b1;
    watch_first_beat = 1'b1;
    repeat (3) @(posedge clk);
    reset_busy = 1'b0;
  endtask

  // PROGRAM
  task automatic send_beat(input logic [67:0] word, input int ordinal);
    int waited;
    s_tdata = word[63:0];
    s_tuser = word[65:64];
    s_tlast = word[66];
    s_tvalid = 1'b1;
    current_ordinal = ordinal;
    in_taken = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (in_taken) break;
      if (abort_request) break;
      waited++;
      if (waited > BEAT_TIMEOUT) fail($sformatf("input beat %0d not accepted", ordinal));
    end
    in_taken = 1'b0;
  endtask

  task automatic run_program();
    int pc;
    int ordinal;
    bit skipping;
    logic [67:0] word;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    int waited;
    pc = 0;
    ordinal = 0;
    skipping = 1'b0;
    forever begin
      if (pc >= PROGRAM_SIZE) fail("program has no end");
      word = program_words[pc];
      code = word[63:56];
      a = word[55:32];
      b = word[31:0];
      if (abort_request && !skipping) skipping = 1'b1;
      if (skipping) begin
        if (!word[67]) ordinal++;
        else if (code == OP_END) fail("core reset requested but no resume point");
        if (word[67] && code == OP_RESUME) skipping = 1'b0;
        else begin
          pc++;
          continue;
        end
      end
      if (word[67] !== 1'b0 && word[67] !== 1'b1) fail("unreadable program word");
      if (!word[67]) begin
        send_beat(word, ordinal);
        ordinal++;
        pc++;
        continue;
      end

      s_tvalid = 1'b0;
      case (code)
        OP_END: break;
        OP_WAIT: begin
          for (int n = 0; n < int'(b) && !abort_request; n++) @(negedge clk);
        end
        OP_EXPECT: begin
          expect_mask = a[18:0];
          expect_step = a[19];
          expect_value = b[18:0];
        end
        OP_LOAD: begin
          if (load_busy) fail("load while the ring is busy");
          if (a[8]) begin
            automatic int index = int'(a[7:0]);
            automatic int pulses = int'(a[11:10]) + 1;
            load_busy = 1'b1;
            fork
              ring_load(index, pulses);
            join_none
          end else begin
            ring_load(int'(a[7:0]), int'(a[11:10]) + 1);
            @(negedge clk);
          end
        end
        OP_WAIT_LOAD: begin
          while (load_busy) @(negedge clk);
        end
        OP_DRAIN: begin
          waited = 0;
          while (pointer < int'(b) && !abort_request) begin
            @(negedge clk);
            waited++;
            if (waited > DRAIN_TIMEOUT)
              fail($sformatf("output stalled at entry %0d of %0d", pointer, b));
          end
        end
        OP_SINK: begin
          sink_mode = int'(a);
          sink_parameter = int'(b);
        end
        OP_RESET_AFTER: begin
          automatic int delay = int'(a);
          automatic int permille = int'(b);
          fork
            reset_after(delay, permille);
          join_none
        end
        OP_RESUME: begin
          while (!abort_request) @(negedge clk);
          abort_request = 1'b0;
          @(negedge clk);
        end
        OP_RESET_ASSERT: begin
          @(posedge clk);
          phase_delay(int'(b));
          rst_n = 1'b0;
          repeat (12) @(posedge clk);
          @(negedge clk);
        end
        OP_RESET_RELEASE: begin
          if (a[23]) begin
            automatic int delay = int'(a[15:0]);
            automatic int permille = int'(b);
            fork
              reset_release(delay, permille);
            join_none
          end else begin
            reset_release(int'(a[15:0]), int'(b));
            @(negedge clk);
          end
        end
        OP_SEGMENT: begin
          $display("NOTE segment ends at entry %0d, next one starts at entry %0d", pointer, b);
          pointer = int'(b);
        end
        OP_RING_RESET: begin
          if (load_busy) fail("ring reset while the ring is busy");
          if (a[0]) begin
            automatic int delay = int'(a[23:8]);
            automatic int length = int'(b);
            automatic bit load_after = a[1];
            load_busy = 1'b1;
            fork
              begin
                repeat (delay) @(posedge clk);
                ring_reset(length, load_after);
              end
            join_none
          end else begin
            ring_reset(int'(b), a[1]);
            @(negedge clk);
          end
        end
        OP_SPACING: begin
          spacing_min = int'(a);
          spacing_max = int'(b);
        end
        OP_MARK: begin
          case (int'(a))
            0: $display("FIGURE idle_from_ns %0d", longint'($realtime));
            1: begin
              $display("FIGURE idle_to_ns %0d", longint'($realtime));
              gate_probe_armed = 1'b1;
              gate_probe_edge = 0;
            end
            2: $display("FIGURE busy_from_ns %0d", longint'($realtime));
            default: $display("FIGURE busy_to_ns %0d", longint'($realtime));
          endcase
        end
        default: fail($sformatf("unknown program operation %0d at %0d", code, pc));
      endcase
      pc++;
    end
  endtask

  // MAIN
  initial begin : main
    string path;
    int ends;
    max_cycles = 600000;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("max_cycles=%d", max_cycles));
    path = "tests/cases";
    void'($value$plusargs("cases=%s", path));

    for (int i = 0; i < PROGRAM_SIZE; i++) program_words[i] = '1;
    for (int i = 0; i < EXPECTED_SIZE; i++) expected_words[i] = '1;
    $readmemh({path, "/", test, ".prog.hex"}, program_words);
    $readmemh({path, "/", test, ".exp.hex"}, expected_words);
    $readmemh({path, "/", test, ".ring.hex"}, images);
    ends = 0;
    for (int i = 0; i < PROGRAM_SIZE; i++)
      if (program_words[i] === {1'b1, 3'b000, OP_END, 56'd0}) ends++;
    if (ends != 1) fail($sformatf("cannot read the case files of test %s", test));
    $display("NOTE test %s, clk period %0.3f ns", test, period_ns);

    // both resets at start
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #60.0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (30) @(posedge clk);
    phase_delay(300);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    repeat (40) @(negedge clk);

    run_program();

    s_tvalid = 1'b0;
    while (load_busy || reset_busy) @(negedge clk);
    repeat (300) @(negedge clk);
    take_headers();
    if (!(expected_words[pointer][67] && expected_words[pointer][66:64] == KIND_END))
      fail($sformatf("run ended at expected entry %0d before the end", pointer));

    if (gate_probe_armed) fail("root gate probe armed but no beat followed");

    for (int r = 1; r <= 4; r++)
      if (latency_max[r] != 0) begin
        $display("NOTE latency for R = %0d: %0d to %0d cycles (limit %0d, documents %0d)", r,
                 latency_min[r], latency_max[r], (r + 1) * 128 + 14, (r + 1) * 128 + 13);
        $display("FIGURE latency_r%0d %0d", r, latency_max[r]);
      end
    if (test == "workload") begin
      if (rows_measured == 0) fail("no output rows measured");
      $display("FIGURE row_cycles %0d", row_cycles);
      $display("FIGURE cycles %0d", cycle);
      if (row_cycles > 128) fail($sformatf("row_cycles %0d over 128", row_cycles));
    end
    $display("NOTE %0d input beats, %0d output beats, %0d loads, %0d status reads, %0d ring bits",
             in_beats, out_beats, loads, status_checks, ring_bits_checked);
    $display("NOTE %0d cycles, %0d with an input beat waiting, %0d with an output held, %0d tile ends timed, %0d root gate probes",
             cycle, in_waits, out_waits, spacing_checks, gate_probes);
    $display("BENCH PASS");
    $finish;
  end

endmodule
