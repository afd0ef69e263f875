// ============================================================================
// rate_switch_tb.sv    FUNC_HI to FUNC_LO and back under load
// ============================================================================

`timescale 1ps/1ps

module rate_switch_tb;

  import romblon_psf_bench_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string profiles_name = "reset";
  string plan          = "sweep";

  // Shortest pulse allowed at the core clock multiplexer output
  localparam real SHORTEST_PULSE = 500.0;

  // Words held in the P0 to P4 stages while the egress waits for a credit,
  // so the rate match stage is this many words ahead of the matcher
  localparam int PIPELINE_WORDS = 5;

  // The sweep switches every few hundred nanoseconds, far closer than the
  // 1 ms that a backlog needs to drain, so the framer holds its column
  // while this many columns are unread
  localparam int SWEEP_BACKLOG = 100;

  // Recovery run: switches 1 ms apart, fill compared over 1 us windows
  localparam longint SWITCH_INTERVAL = 64'd1_000_000_000;
  localparam longint FILL_WINDOW     = 64'd1_000_000;
  localparam real    FILL_TOLERANCE  = 1.0;
  localparam real    RECOVERY_MARGIN = 100.0e-6;

  typedef enum int {STREAMING, FIRST_BLOCK, LAST_BLOCK, BETWEEN} landing_t;

  function automatic string landing_name(landing_t landing);
    case (landing)
      STREAMING:   return "while streaming";
      FIRST_BLOCK: return "in the first block";
      LAST_BLOCK:  return "in the last block";
      default:     return "between superframes";
    endcase
  endfunction

  // ==========================================================================
  // Device
  // ==========================================================================

  // clk_b starts at time zero, so its offset is read in a declaration,
  // ahead of every process
  function automatic int offset_plusarg();
    int offset_ps;
    offset_ps = 137;
    void'($value$plusargs("offset_ps=%d", offset_ps));
    return offset_ps;
  endfunction

  localparam logic RESET_START = 1'b1;
  localparam bit   SCAN_BENCH  = 1'b0;

  // clk_b rises first at the offset + 640 ps
  real phase_a = 0.0, phase_b = offset_plusarg(), phase_otn = 311.0, phase_p = 1700.0;

  `include "tb/romblon_psf_bench_dut.svh"

  // The multiplexer output has this name in the RTL and in the netlist
  wire core_clock = dut.core_clk;

  // Internal probes, RTL only
`ifndef NETLIST
  wire [7:0] probe_fill       = dut.u_elastic_buffer.buf_fill;
  wire       probe_request    = dut.u_core_control.switch_request;
  wire       probe_frame_open = dut.u_rate_match.frame_open;
  wire       probe_advance    = dut.u_rate_match.advance;
  wire       probe_header     = dut.u_rate_match.header;
`endif

  // ==========================================================================
  // Profiles
  // ==========================================================================

  profile_t profile [2];

  function automatic string mode_name(bit lo);
    return lo ? "LO" : "HI";
  endfunction

  function automatic int words_of(bit lo);
    return words_per_superframe(profile[lo]);
  endfunction

  function automatic real core_period(bit lo);
    return lo ? CLK_B_PERIOD_NS : CLK_A_PERIOD_NS;
  endfunction

  // Ingress rate of each mode: the share in the sweep, and in the recovery
  // run the capacity less the recovery margin, the fastest framer that
  // the margin is meant to cover
  function automatic real mode_rate(bit lo);
    if (plan == "recovery")
      return capacity_rate(profile[lo], core_period(lo)) * (1.0 - RECOVERY_MARGIN);
    return lo ? OTUC3_RATE : OTUC4_RATE;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string   failure          = "";
  realtime shortest_high    = 1.0e12;
  realtime shortest_low     = 1.0e12;
  realtime shortest_high_at;
  realtime shortest_low_at;
  int      pulse_count;
  int      columns_checked;
  int      superframes [2];
  int      peak_fill;
  int      worst_alignment;

  localparam int SWITCHES = 16;

  int       switch_count;
  bit       switch_lo [SWITCHES];
  landing_t switch_landing [SWITCHES];
  realtime  written_at [SWITCHES];
  realtime  done_at [SWITCHES];
  realtime  clock_stop [SWITCHES];
  realtime  egress_idle [SWITCHES];
  int       aligned_after [SWITCHES];
  int       words_before_alignment [SWITCHES];
  int       column_at_switch [SWITCHES];
  int       column_bits_at_switch [SWITCHES];
  int       backlog_at_request [SWITCHES];
  bit       request_seen [SWITCHES];
  bit       request_frame_open [SWITCHES];
  int       request_core_word [SWITCHES];
  int       fill_at_request [SWITCHES];

  // ==========================================================================
  // Framer
  // ==========================================================================

  bit          framer_on;
  real         framer_rate;
  real         framer_phase;
  int unsigned next_column;
  int          backlog_limit;
  int          held_cycles;

  always @(posedge clk_otn) begin
    otn_valid <= 1'b0;
    if (framer_on) begin
      framer_phase = framer_phase + framer_rate;
      if (framer_phase >= 1.0 && backlog_limit > 0 && next_column - columns_checked >= backlog_limit) begin
        framer_phase = 1.0;
        held_cycles++;
      end else if (framer_phase >= 1.0) begin
        framer_phase = framer_phase - 1.0;
        otn_valid   <= 1'b1;
        otn_data    <= column_pattern(next_column);
        otn_tag     <= next_column[7:0];
        next_column  = next_column + 1;
      end
    end
  end

  task automatic print_switch(input int index);
    string from;
    string text;
    from = switch_lo[index] ? "HI->LO" : "LO->HI";
    text = $sformatf("switch %0d %s, request %s", index + 1, from, landing_name(switch_landing[index]));
`ifndef NETLIST
    if (request_seen[index] && request_frame_open[index])
      text = {text, $sformatf(" (core building word %0d of %0d, buffer fill %0d words)", request_core_word[index],
                              words_of(!switch_lo[index]), fill_at_request[index])};
    else if (request_seen[index])
      text = {text, $sformatf(" (core after word %0d of %0d, superframe closed, buffer fill %0d words)",
                              request_core_word[index], words_of(!switch_lo[index]), fill_at_request[index])};
`endif
    $display("%s", text);
    $display("  SWITCH_DONE %0.1f ns after the CTRL write, core clock stopped %0.3f ns, egress idle %0.1f ns",
             done_at[index] > 0.0 ? (done_at[index] - written_at[index]) / 1000.0 : -1.0,
             clock_stop[index] / 1000.0, egress_idle[index] / 1000.0);
    $display("  column %0d in progress at the switch (%0d of 512 bits before it), %0d columns unread at the request",
             column_at_switch[index], column_bits_at_switch[index], backlog_at_request[index]);
    if (aligned_after[index] > 0)
      $display("  aligned at superframe %0d after the switch (%0d words before it)",
               aligned_after[index], words_before_alignment[index]);
    else
      $display("  not aligned yet");
  endtask

  task automatic print_summary();
    for (int index = 0; index < switch_count; index++)
      print_switch(index);
    $display("core clock: %0d pulses, shortest high %0.0f ps at %0.3f ns, shortest low %0.0f ps at %0.3f ns",
             pulse_count, shortest_high, shortest_high_at / 1000.0, shortest_low, shortest_low_at / 1000.0);
    $display("columns: %0d sent, %0d received in order (0 to %0d), none lost or repeated so far",
             next_column, columns_checked, columns_checked - 1);
    $display("superframes received: %0d HI, %0d LO, realignment within %0d superframes at worst",
             superframes[0], superframes[1], worst_alignment);
`ifndef NETLIST
    $display("buffer fill peak %0d words, framer held for %0d cycles", peak_fill, held_cycles);
`else
    $display("buffer fill not probed in the netlist, framer held for %0d cycles", held_cycles);
`endif
  endtask

  task automatic fail(input string reason);
    if (failure == "") begin
      failure = reason;
      $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, reason);
      print_summary();
      $display("RATE SWITCH FAIL: %s", reason);
      $stop;
    end
  endtask

  // ==========================================================================
  // Core clock pulses
  // ==========================================================================

  // A pulse is measured only between two known edges. An unknown level
  // after the resets are released is a failure by itself.
  realtime last_rise;
  realtime previous_rise;
  realtime last_fall;
  bit      rise_seen;
  bit      fall_seen;
  bit      resets_released;

  always @(posedge core_clock) begin
    if (core_clock === 1'b1) begin
      if (fall_seen) begin
        pulse_count++;
        if ($realtime - last_fall < shortest_low) begin
          shortest_low    = $realtime - last_fall;
          shortest_low_at = $realtime;
        end
        if (shortest_low < SHORTEST_PULSE)
          fail($sformatf("core clock low pulse of %0.0f ps at %0.3f ns", shortest_low, shortest_low_at / 1000.0));
        if (switch_count > 0 && $realtime - last_fall > clock_stop[switch_count - 1])
          clock_stop[switch_count - 1] = $realtime - last_fall;
      end
      previous_rise = last_rise;
      last_rise     = $realtime;
      rise_seen     = 1'b1;
    end else begin
      rise_seen = 1'b0;
      fall_seen = 1'b0;
    end
  end

  always @(negedge core_clock) begin
    if (core_clock === 1'b0) begin
      if (rise_seen) begin
        pulse_count++;
        if ($realtime - last_rise < shortest_high) begin
          shortest_high    = $realtime - last_rise;
          shortest_high_at = $realtime;
        end
        if (shortest_high < SHORTEST_PULSE)
          fail($sformatf("core clock high pulse of %0.0f ps at %0.3f ns", shortest_high, shortest_high_at / 1000.0));
      end
      last_fall = $realtime;
      fall_seen = 1'b1;
    end else begin
      rise_seen = 1'b0;
      fall_seen = 1'b0;
    end
  end

  always @(core_clock) begin
    if (resets_released && $isunknown(core_clock))
      fail($sformatf("core clock unknown at %0.3f ns", $realtime / 1000.0));
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  bit           receiver_locked;
  bit           receiver_lo;
  int           receiver_word;
  int           receiver_hole [0:1023];
  logic [511:0] receiver_column;
  int           receiver_column_fill;
  int           hunt_words;
  bit           hunting_after_switch;
  realtime      last_word_at;
  longint       words_total;
  longint       superframe_start;

  task automatic check_column();
    word_t       expected;
    int unsigned found;

    expected = column_pattern(columns_checked);
    found    = receiver_column[31:0];
    if (receiver_column === expected)
      columns_checked++;
    else if (receiver_column === column_pattern(found) && found > columns_checked)
      fail($sformatf("columns %0d to %0d lost", columns_checked, found - 1));
    else if (receiver_column === column_pattern(found))
      fail($sformatf("column %0d repeated where column %0d was due", found, columns_checked));
    else
      fail($sformatf("column %0d garbled", columns_checked));
  endtask

  // Holes of every block, from the pad accumulator
  task automatic start_superframe(input bit lo);
    profile_t active;
    int       accumulator;
    int       pad;

    active      = profile[lo];
    receiver_lo = lo;
    accumulator = 0;
    for (int block = 0; block < active.m; block++) begin
      accumulator = accumulator + active.pad_rem;
      pad         = active.pad_base;
      if (accumulator >= active.m) begin
        accumulator = accumulator - active.m;
        pad         = pad + 1;
      end
      receiver_hole[block] = (block == 0) ? HEADER_BITS + pad : pad;
    end
  endtask

  task automatic receive_word(input logic [511:0] data, input logic [63:0] start, input bit lo);
    profile_t active;
    bit aligned;
    bit header;
    int position;
    int block;
    int offset;
    int k;
    bit expected_start;
    int number;

    active  = profile[lo];
    aligned = (data[63:0] === active.align);
    header  = aligned && (data[71:64] === active.rate_id);
    if (aligned && !header && (!receiver_locked || receiver_word == 0))
      fail($sformatf("superframe on %s carries rate ID %02h instead of %02h", lo ? "clk_b" : "clk_a",
                     data[71:64], active.rate_id));
    if (hunting_after_switch && hunt_words == 0 && egress_idle[switch_count - 1] == 0.0)
      egress_idle[switch_count - 1] = $realtime - last_word_at;
    last_word_at = $realtime;

    // Alignment hunt
    if (!receiver_locked && header) begin
      receiver_locked = 1'b1;
      receiver_word   = 0;
      if (hunting_after_switch) begin
        number = 1 + (hunt_words + words_of(lo) - 1) / words_of(lo);
        aligned_after[switch_count - 1]          = number;
        words_before_alignment[switch_count - 1] = hunt_words;
        hunting_after_switch                     = 1'b0;
        if (number > worst_alignment)
          worst_alignment = number;
        if (number > 2)
          fail($sformatf("alignment regained only at superframe %0d after switch %0d", number, switch_count));
      end
    end

    if (!receiver_locked) begin
      hunt_words++;
      if (hunting_after_switch && hunt_words > 2 * words_of(lo))
        fail($sformatf("no aligned superframe within two superframes after switch %0d", switch_count));
    end else begin
      if (receiver_word == 0) begin
        if (!header)
          fail($sformatf("superframe %0d (%s) does not start with the alignment word and rate ID %02h at bit 0",
                         superframes[0] + superframes[1], mode_name(lo), active.rate_id));
        start_superframe(lo);
        superframe_start = words_total;
      end

      // Holes and client bits
      active = profile[receiver_lo];
      k      = active.k;
      for (int bit_index = 0; bit_index < 512; bit_index++) begin
        position = receiver_word * 512 + bit_index;
        block    = position / k;
        offset   = position - block * k;
        if (offset >= receiver_hole[block]) begin
          receiver_column[receiver_column_fill] = data[bit_index];
          receiver_column_fill++;
          if (receiver_column_fill == 512) begin
            check_column();
            receiver_column_fill = 0;
          end
        end else if ((block != 0 || offset >= HEADER_BITS) && data[bit_index] !== 1'b0) begin
          fail($sformatf("pad bit %0d of word %0d of a %s superframe is not 0", bit_index, receiver_word,
                         mode_name(receiver_lo)));
        end
      end

      // Block-start mask
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        expected_start = ((receiver_word * 512 + 8 * byte_index) % k) == 0;
        if (start[byte_index] !== expected_start)
          fail($sformatf("mb_start[%0d] is %b in word %0d of a %s superframe", byte_index, start[byte_index],
                         receiver_word, mode_name(receiver_lo)));
      end

      receiver_word++;
      if (receiver_word == words_of(receiver_lo)) begin
        receiver_word = 0;
        superframes[receiver_lo]++;
      end
    end
    words_total++;
  endtask

  // A switch must find the receiver between superframes
  task automatic receiver_switch();
    if (receiver_locked && receiver_word != 0)
      fail($sformatf("%s superframe cut by the switch after word %0d of %0d", mode_name(receiver_lo),
                     receiver_word, words_of(receiver_lo)));
    column_at_switch[switch_count - 1]      = columns_checked;
    column_bits_at_switch[switch_count - 1] = receiver_column_fill;
    receiver_locked      = 1'b0;
    hunt_words           = 0;
    hunting_after_switch = 1'b1;
  endtask

  // ==========================================================================
  // Matcher
  // ==========================================================================

  // The matcher runs on its own copy of the egress clock. It follows
  // mb_rate_sel through a two-flop synchronizer, moves its clock and then
  // acknowledges. It holds every credit while mb_rate_sel and mb_rate_ack
  // differ, and no credit leaves it beyond credit_limit.
  bit          matcher_lo;
  realtime     matcher_previous_edge;
  logic [1:0]  matcher_sel_sync;
  logic        last_rate_sel;
  int          ack_wait;
  int unsigned matcher_cycle;
  int          release_edges;
  int          grant_left;
  int          block_credits;
  int unsigned credit_due [$];
  logic [15:0] latency_lfsr = 16'hACE1;
  longint      credits_granted;
  longint      credit_limit = -1;

  task automatic matcher_edge();
    logic credit;
    int   latency;

    matcher_cycle++;
    credit = 1'b0;

    if (rst_core_n !== 1'b1) begin
      release_edges    = 0;
      grant_left       = reset_value(CREDIT_MAX);
      block_credits    = 0;
      ack_wait         = 0;
      matcher_sel_sync = {2{mb_rate_sel}};
      last_rate_sel    = mb_rate_sel;
      credit_due.delete();
      mb_rate_ack <= matcher_lo;
    end else begin
      release_edges++;

      // Words
      // A word must be launched by a core clock edge at the previous
      // matcher edge. The core clock edge of this same instant can be
      // recorded before or after this task runs, so both are accepted.
      if (mb_valid === 1'b1) begin
        if (last_rise != matcher_previous_edge && !(last_rise == $realtime && previous_rise == matcher_previous_edge))
          fail($sformatf("egress word without a launching core clock edge at the %s edge of %0.3f ns",
                         matcher_lo ? "clk_b" : "clk_a", matcher_previous_edge / 1000.0));
        if (block_credits <= 0)
          fail("word sent without a credit");
        if (mb_rate_sel !== mb_rate_ack)
          fail("word sent between a change of mb_rate_sel and its acknowledge");
        block_credits--;
        receive_word(mb_data, mb_start, matcher_lo);
        latency      = 3 + latency_lfsr[2:0];
        latency_lfsr = {latency_lfsr[14:0], latency_lfsr[15] ^ latency_lfsr[13] ^ latency_lfsr[12] ^ latency_lfsr[10]};
        credit_due.push_back(matcher_cycle + latency);
      end else if (mb_valid !== 1'b0) begin
        fail("mb_valid unknown");
      end

      // Select change at the port
      if ($isunknown(mb_rate_sel))
        fail("mb_rate_sel unknown");
      if (mb_rate_sel !== last_rate_sel) begin
        if (grant_left + credit_due.size() != 0)
          fail($sformatf("mb_rate_sel changed before every credit was returned (%0d held by the matcher)",
                         grant_left + credit_due.size()));
        last_rate_sel = mb_rate_sel;
      end

      // Credits
      if (release_edges >= 8 && mb_rate_sel === mb_rate_ack && (credit_limit < 0 || credits_granted < credit_limit)) begin
        if (grant_left > 0) begin
          credit = 1'b1;
          grant_left--;
        end else if (credit_due.size() > 0 && credit_due[0] <= matcher_cycle) begin
          credit = 1'b1;
          void'(credit_due.pop_front());
        end
      end
      if (credit) begin
        block_credits++;
        credits_granted++;
      end

      // Clock follow and acknowledge
      matcher_sel_sync = {matcher_sel_sync[0], mb_rate_sel};
      if (ack_wait > 0) begin
        ack_wait--;
        if (ack_wait == 0)
          mb_rate_ack <= matcher_lo;
      end else if (matcher_sel_sync[1] !== matcher_lo) begin
        receiver_switch();
        matcher_lo = matcher_sel_sync[1];
        ack_wait   = 4;
      end
    end

    mb_credit <= credit;
    matcher_previous_edge = $realtime;
  endtask

  always @(posedge clk_a) begin
    if (!matcher_lo)
      matcher_edge();
  end

  always @(posedge clk_b) begin
    if (matcher_lo)
      matcher_edge();
  end

  task automatic matcher_cycles(input int count);
    int unsigned target;
    target = matcher_cycle + count;
    while (matcher_cycle < target)
      @(posedge clk_otn);
  endtask

  // ==========================================================================
  // Request point and fill, RTL only
  // ==========================================================================

  // Words of the superframe that the rate match stage has begun
  int  core_word;
  real fill_sum;
  int  fill_samples;
  int  switch_peak;

`ifndef NETLIST
  always @(posedge core_clock) begin
    if (probe_fill > peak_fill)
      peak_fill = probe_fill;
    if (probe_fill > switch_peak)
      switch_peak = probe_fill;
    fill_sum     = fill_sum + probe_fill;
    fill_samples = fill_samples + 1;
    if (switch_count > 0 && probe_request === 1'b1 && !request_seen[switch_count - 1]) begin
      request_seen[switch_count - 1]       = 1'b1;
      request_core_word[switch_count - 1]  = core_word;
      request_frame_open[switch_count - 1] = (probe_frame_open === 1'b1);
      fill_at_request[switch_count - 1]    = probe_fill;
    end
    if (probe_advance === 1'b1)
      core_word = (probe_header === 1'b1) ? 1 : core_word + 1;
  end
`endif

  // The request must have met the rate match stage where it was aimed
  task automatic check_landing(input int index);
`ifndef NETLIST
    profile_t left;
    int       words;
    bit       met;
    left  = profile[!switch_lo[index]];
    words = words_per_superframe(left);
    case (switch_landing[index])
      FIRST_BLOCK: met = request_frame_open[index] && request_core_word[index] * 512 < left.k;
      LAST_BLOCK:  met = request_frame_open[index] && request_core_word[index] == words - 1;
      BETWEEN:     met = !request_frame_open[index] && request_core_word[index] == words;
      default:     met = request_frame_open[index];
    endcase
    if (!request_seen[index])
      fail($sformatf("request of switch %0d not seen in the core", index + 1));
    else if (!met)
      fail($sformatf("request of switch %0d met the core at word %0d (superframe %s), not %s", index + 1,
                     request_core_word[index], request_frame_open[index] ? "open" : "closed",
                     landing_name(switch_landing[index])));
`endif
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write of %08h to %03h completed with pslverr", data, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03h completed with pslverr", address));
    if ((data & mask) !== value)
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic set_profile(input bit lo, input profile_t value);
    logic [11:0] base;
    base = lo ? LO_BLOCK : HI_BLOCK;
    apb_write(base, value.k);
    apb_write(base + 12'h4, value.m);
    apb_write(base + 12'h8, (value.pad_rem << 16) | value.pad_base);
    apb_write(base + 12'hC, value.rate_id);
    profile[lo] = value;
  endtask

  // ==========================================================================
  // Software
  // ==========================================================================

  // Waits for a number of whole superframes at the egress. The receiver
  // must lock within two superframes of the slower mode and 1 us, because
  // a hunting receiver passes no column back to the framer's backlog count.
  task automatic wait_superframes(input int count);
    int      target;
    realtime deadline;
    deadline = $realtime + 2 * words_of(1) * 1280.0 + 1.0e6;
    while (!receiver_locked) begin
      @(posedge clk_otn);
      if ($realtime > deadline)
        fail($sformatf("no aligned superframe within two superframes after switch %0d", switch_count));
    end
    target = superframes[0] + superframes[1] + count;
    while (superframes[0] + superframes[1] < target)
      @(posedge clk_otn);
  endtask

  // Stops the egress by withholding credits, so that the rate match stage
  // stands still at the aimed word while the request passes the
  // synchronizers. Position is the word of a superframe that the stage
  // builds next, and the words of the whole superframe for its end.
  task automatic hold_core_at(input int position);
    int     words;
    longint target;

    words  = words_of(receiver_lo);
    target = superframe_start + position - PIPELINE_WORDS;
    while (target <= credits_granted)
      target = target + words;
    credit_limit = target;
    while (words_total < target)
      @(posedge clk_otn);
    matcher_cycles(8);
  endtask

  task automatic switch_rate(input bit lo, input landing_t landing);
    int index;
    int cycles;
    int limit;

    if (switch_count == SWITCHES)
      fail("more switches than the run records");
    index                 = switch_count;
    switch_lo[index]      = lo;
    switch_landing[index] = landing;

    // Request point
    case (landing)
      FIRST_BLOCK: hold_core_at(1);
      LAST_BLOCK:  hold_core_at(words_of(!lo) - 1);
      BETWEEN:     hold_core_at(words_of(!lo));
      default: begin
        while (!(receiver_locked && receiver_word == words_of(!lo) / 2))
          @(posedge clk_otn);
      end
    endcase

    // The framer slows down just ahead of a HI to LO request
    if (lo)
      framer_rate = mode_rate(1'b1);
    switch_count              = switch_count + 1;
    written_at[index]         = $realtime;
    backlog_at_request[index] = next_column - columns_checked;
    apb_write(CTRL, lo ? (RUN | RATE_SEL) : RUN);
    matcher_cycles(16);
    credit_limit = -1;

    // Switch-done on the interrupt, given two superframes of the slower
    // mode and 2 us
    limit  = 400 + 2 * words_of(1) * 256 / 1000;
    cycles = 0;
    while (irq !== 1'b1) begin
      @(posedge pclk);
      cycles++;
      if (cycles > limit)
        fail($sformatf("no SWITCH_DONE interrupt within %0d pclk cycles of the %s request", limit, mode_name(lo)));
    end
    done_at[index] = $realtime;
    apb_expect(EVENTS, SWITCH_DONE, SWITCH_DONE);
    apb_write(EVENTS, SWITCH_DONE);
    apb_expect(STATUS, 32'h7, lo ? 32'h3 : 32'h1);
    check_landing(index);
  endtask

  // HI to LO and back, the framer raised after the LO to HI switch-done
  task automatic switch_pair(input landing_t landing);
    switch_rate(1'b1, landing);
    wait_superframes(2);
    switch_rate(1'b0, landing);
    framer_rate = mode_rate(1'b0);
    wait_superframes(2);
  endtask

  // ==========================================================================
  // Backlog recovery
  // ==========================================================================

  real     level_before [2];
  int      recovery_peak [2];
  realtime recovery_time [2];

  function automatic real window_mean();
    return fill_samples > 0 ? fill_sum / fill_samples : 0.0;
  endfunction

  task automatic restart_window();
    fill_sum     = 0.0;
    fill_samples = 0;
  endtask

  // One switch at the specified interval, then the fill is followed in
  // windows until it is back at its level before the request
  task automatic recovery_switch(input int index, input bit lo);
    realtime requested;
    int      peak;

`ifdef NETLIST
    fail("the recovery run needs the buffer fill probe of the RTL");
`endif
    restart_window();
    #(2 * FILL_WINDOW);
    level_before[index] = window_mean();
    switch_peak         = 0;

    switch_rate(lo, STREAMING);
    if (!lo)
      framer_rate = mode_rate(1'b0);
    requested = written_at[switch_count - 1];

    recovery_time[index] = 0.0;
    while (recovery_time[index] == 0.0) begin
      restart_window();
      #(FILL_WINDOW);
      if (window_mean() <= level_before[index] + FILL_TOLERANCE)
        recovery_time[index] = $realtime - requested;
      else if ($realtime - requested > SWITCH_INTERVAL)
        fail($sformatf("buffer fill %0.1f words, not back to %0.1f words within 1 ms of the %s switch",
                       window_mean(), level_before[index], lo ? "HI->LO" : "LO->HI"));
    end
    recovery_peak[index] = switch_peak;
    $display("recovery %s: fill %0.1f words before the request, peak %0d words, back within %0.1f words after %0.1f us",
             lo ? "HI->LO" : "LO->HI", level_before[index], switch_peak, FILL_TOLERANCE, recovery_time[index] / 1.0e6);
    if (index == 0)
      #(SWITCH_INTERVAL - ($realtime - requested) - 2 * FILL_WINDOW);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint      time_limit;
    logic [63:0] align;
    profile_t    shown;

    void'($value$plusargs("profiles=%s", profiles_name));
    void'($value$plusargs("plan=%s", plan));
    profile[0] = reset_profile(1'b0);
    profile[1] = reset_profile(1'b1);
    shown      = profile[0];
    align      = shown.align;
    if ((profiles_name != "reset" && profiles_name != "longest") ||
        (plan != "sweep" && plan != "streaming" && plan != "recovery"))
      fail($sformatf("unknown run +profiles=%s +plan=%s", profiles_name, plan));
`ifdef NETLIST
    $display("run: %s profiles, %s, clk_b offset %0d ps, netlist", profiles_name, plan, $rtoi(phase_b));
`else
    $display("run: %s profiles, %s, clk_b offset %0d ps, RTL", profiles_name, plan, $rtoi(phase_b));
`endif

    // Watchdog at about twice the length of a passing run
    time_limit = 64'd40_000_000;
    if (profiles_name == "longest")
      time_limit = 64'd200_000_000;
    if (plan == "recovery")
      time_limit = 64'd4_000_000_000;
    fork
      begin
        #(time_limit);
        fail($sformatf("time-out at %0.0f ns", $realtime / 1000.0));
      end
    join_none

    // Resets
    #100;
    rst_core_n = 1'b0;
    rst_otn_n  = 1'b0;
    presetn    = 1'b0;
    #60_000;
    presetn    = 1'b1;
    #1_300;
    rst_otn_n  = 1'b1;
    #1_700;
    rst_core_n      = 1'b1;
    resets_released = 1'b1;

    // Profiles
    repeat (4) @(posedge pclk);
    if (profiles_name == "longest") begin
      set_profile(1'b0, make_profile(2048, 512, 363, 200, 8'hC4, align));
      set_profile(1'b1, make_profile(2048, 512, 430, 338, 8'hC3, align));
    end
    apb_write(IRQ_EN, SWITCH_DONE);
    for (int lo = 0; lo < 2; lo++) begin
      shown = profile[lo];
      $display("%s: k %0d, M %0d, PAD_BASE %0d, PAD_REM %0d, %0d words per superframe, ingress %0.6f columns per clk_otn cycle",
               mode_name(lo), shown.k, shown.m, shown.pad_base, shown.pad_rem, words_of(lo), mode_rate(lo));
    end

    // HI under load
    backlog_limit = (plan == "recovery") ? 0 : SWEEP_BACKLOG;
    framer_rate   = mode_rate(1'b0);
    framer_on     = 1'b1;
    apb_write(CTRL, RUN);
    wait_superframes(2);

    if (plan == "sweep") begin
      switch_pair(STREAMING);
      switch_pair(FIRST_BLOCK);
      switch_pair(LAST_BLOCK);
      switch_pair(BETWEEN);
    end else if (plan == "streaming") begin
      switch_pair(STREAMING);
    end else begin
      #(20 * FILL_WINDOW);
      recovery_switch(0, 1'b1);
      recovery_switch(1, 1'b0);
    end

    // Close
    wait_superframes(1);
    repeat (30) @(posedge pclk);
    apb_expect(OVF_COUNT, 32'hFFFF, 32'd0);
    apb_expect(TAG_ERR_COUNT, 32'hFFFF, 32'd0);
    if (hunting_after_switch)
      fail("a switch ended without an aligned superframe");

    print_summary();
    $display("RATE SWITCH PASS");
    $finish;
  end

endmodule
