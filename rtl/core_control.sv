// ============================================================================
// core_control.sv    Run, drain and rate-switch sequencer
// ============================================================================

module core_control (
  input  logic        core_clk,
  input  logic        core_rst,

  // Registers, pclk domain
  input  logic        cfg_run,
  input  logic        cfg_rate_sel,
  input  logic [11:0] cfg_hi_block,
  input  logic [9:0]  cfg_hi_blocks,
  input  logic [10:0] cfg_hi_pad_base,
  input  logic [9:0]  cfg_hi_pad_rem,
  input  logic [7:0]  cfg_hi_rate_id,
  input  logic [11:0] cfg_lo_block,
  input  logic [9:0]  cfg_lo_blocks,
  input  logic [10:0] cfg_lo_pad_base,
  input  logic [9:0]  cfg_lo_pad_rem,
  input  logic [7:0]  cfg_lo_rate_id,
  input  logic [63:0] cfg_align,
  input  logic [7:0]  cfg_buf_start,
  input  logic [4:0]  cfg_credit_max,

  // Buffer, datapath and clock select
  input  logic [7:0]  buf_fill,
  input  logic [2:0]  held_words,
  input  logic        dp_idle,
  input  logic        credits_full,
  input  logic        ev_sf_sent,
  input  logic        lo_enabled,

  // Active profile
  output logic [11:0] prof_k,
  output logic [9:0]  prof_m,
  output logic [10:0] prof_pad_base,
  output logic [9:0]  prof_pad_rem,
  output logic [7:0]  prof_rate_id,
  output logic [63:0] align_word,
  output logic [4:0]  credit_max,

  // Control
  output logic        dp_run,
  output logic        egress_hold,
  output logic        clock_select,
  output logic        mb_rate_sel,
  input  logic        mb_rate_ack,

  // Status
  output logic        running,
  output logic        active_sel,
  output logic [15:0] sf_count
);

  typedef enum logic [2:0] {
    STOPPED,
    LEVEL,
    RUN,
    DRAIN,
    CREDIT,
    CLOCK,
    ACK
  } state_t;

  // dp_idle is not trusted for this many cycles after dp_run falls
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic        run_sync;
  logic        sel_sync;
  logic        lo_enabled_sync;
  logic        ack_sync;
  logic        run_q;
  state_t      state_q;
  logic        dp_run_q;
  logic        switch_pending_q;
  logic        restart_q;
  logic        target_sel_q;
  logic        clock_select_q;
  logic        mb_rate_sel_q;
  logic        active_sel_q;
  logic        egress_hold_q;
  logic        running_q;
  logic [2:0]  settle_q;
  logic [15:0] sf_count_q;
  logic        switch_request;
  logic [8:0]  fill_level;
  logic        drained;
  logic        capture_active;
  logic        capture_pending;
  logic        copy_pending;

  logic [11:0] selected_k;
  logic [9:0]  selected_m;
  logic [10:0] selected_pad_base;
  logic [9:0]  selected_pad_rem;
  logic [7:0]  selected_rate_id;

  logic [11:0] active_k_q;
  logic [9:0]  active_m_q;
  logic [10:0] active_pad_base_q;
  logic [9:0]  active_pad_rem_q;
  logic [7:0]  active_rate_id_q;
  logic [63:0] active_align_q;
  logic [7:0]  active_buf_start_q;
  logic [4:0]  credit_max_q;

  logic [11:0] pending_k_q;
  logic [9:0]  pending_m_q;
  logic [10:0] pending_pad_base_q;
  logic [9:0]  pending_pad_rem_q;
  logic [7:0]  pending_rate_id_q;
  logic [63:0] pending_align_q;
  logic [7:0]  pending_buf_start_q;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  sync_bit u_run_sync (
    .clk      (core_clk),
    .data_in  (cfg_run),
    .data_out (run_sync)
  );

  sync_bit u_sel_sync (
    .clk      (core_clk),
    .data_in  (cfg_rate_sel),
    .data_out (sel_sync)
  );

  sync_bit u_lo_enabled_sync (
    .clk      (core_clk),
    .data_in  (lo_enabled),
    .data_out (lo_enabled_sync)
  );

  sync_bit u_rate_ack_sync (
    .clk      (core_clk),
    .data_in  (mb_rate_ack),
    .data_out (ack_sync)
  );

  // RUN acts one cycle late, because a RATE_SEL written with it may take
  // one cycle longer through its own synchronizer
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  assign switch_request = (sel_sync != active_sel_q) & ((state_q == STOPPED) | (state_q == LEVEL) | (state_q == RUN) | ((state_q == DRAIN) & ~switch_pending_q));

  assign drained = (settle_q == SETTLE_CYCLES) & dp_idle;

  // Words that the gearbox has already taken count towards the start level
  assign fill_level = {1'b0, buf_fill} + {6'd0, held_words};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state_q          <= STOPPED;
      dp_run_q         <= 1'b0;
      switch_pending_q <= 1'b0;
      restart_q        <= 1'b0;
    end else if (switch_request) begin
      state_q          <= DRAIN;
      dp_run_q         <= 1'b0;
      switch_pending_q <= 1'b1;
      restart_q        <= run_sync;
    end else begin
      case (state_q)
        STOPPED: begin
          if (run_q) begin
            state_q <= LEVEL;
          end
        end
        LEVEL: begin
          if (~run_sync) begin
            state_q <= STOPPED;
          end else if (fill_level >= {1'b0, active_buf_start_q}) begin
            state_q  <= RUN;
            dp_run_q <= 1'b1;
          end
        end
        RUN: begin
          if (~run_sync) begin
            state_q  <= DRAIN;
            dp_run_q <= 1'b0;
          end
        end
        DRAIN: begin
          if (drained & ~switch_pending_q) begin
            state_q <= STOPPED;
          end else if (drained) begin
            state_q <= CREDIT;
          end
        end
        CREDIT: begin
          if (credits_full) begin
            state_q <= CLOCK;
          end
        end
        CLOCK: begin
          if (lo_enabled_sync == target_sel_q) begin
            state_q <= ACK;
          end
        end
        ACK: begin
          if ((ack_sync == mb_rate_sel_q) & run_sync & restart_q) begin
            state_q          <= RUN;
            dp_run_q         <= 1'b1;
            switch_pending_q <= 1'b0;
          end else if (ack_sync == mb_rate_sel_q) begin
            state_q          <= STOPPED;
            switch_pending_q <= 1'b0;
          end
        end
        default: begin
          state_q <= STOPPED;
        end
      endcase
    end
  end

  // Settle count restarts whenever the datapath is told to run
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_q <= 3'd0;
    end else if (dp_run_q) begin
      settle_q <= 3'd0;
    end else if (settle_q != SETTLE_CYCLES) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (switch_request) begin
      target_sel_q <= sel_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock select, egress select and status
  // ---------------------------------------------------------------------------

  // In reset all three follow RATE_SEL, as the clock itself does
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clock_select_q <= sel_sync;
    end else if ((state_q == CREDIT) & credits_full) begin
      clock_select_q <= target_sel_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mb_rate_sel_q <= sel_sync;
    end else if ((state_q == CLOCK) & (lo_enabled_sync == target_sel_q)) begin
      mb_rate_sel_q <= target_sel_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active_sel_q <= sel_sync;
    end else if ((state_q == ACK) & (ack_sync == mb_rate_sel_q)) begin
      active_sel_q <= target_sel_q;
    end
  end

  always_ff @(posedge core_clk) begin
    egress_hold_q <= ack_sync != mb_rate_sel_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      running_q <= 1'b0;
    end else begin
      running_q <= dp_run_q | ~dp_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sf_count_q <= 16'd0;
    end else if (ev_sf_sent) begin
      sf_count_q <= sf_count_q + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Profile shadows
  // ---------------------------------------------------------------------------

  // The registers are sampled only while stopped or at a switch request,
  // both set by synchronized RUN and RATE_SEL, when software holds them still
  assign selected_k        = sel_sync ? cfg_lo_block    : cfg_hi_block;
  assign selected_m        = sel_sync ? cfg_lo_blocks   : cfg_hi_blocks;
  assign selected_pad_base = sel_sync ? cfg_lo_pad_base : cfg_hi_pad_base;
  assign selected_pad_rem  = sel_sync ? cfg_lo_pad_rem  : cfg_hi_pad_rem;
  assign selected_rate_id  = sel_sync ? cfg_lo_rate_id  : cfg_hi_rate_id;

  assign capture_active  = (state_q == STOPPED) & ~core_rst;
  assign capture_pending = switch_request & ~core_rst;
  assign copy_pending    = (state_q == CLOCK) & (lo_enabled_sync == target_sel_q) & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (capture_pending) begin
      pending_k_q          <= selected_k;
      pending_m_q          <= selected_m;
      pending_pad_base_q   <= selected_pad_base;
      pending_pad_rem_q    <= selected_pad_rem;
      pending_rate_id_q    <= selected_rate_id;
      pending_align_q      <= cfg_align;
      pending_buf_start_q  <= cfg_buf_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (copy_pending) begin
      active_k_q          <= pending_k_q;
      active_m_q          <= pending_m_q;
      active_pad_base_q   <= pending_pad_base_q;
      active_pad_rem_q    <= pending_pad_rem_q;
      active_rate_id_q    <= pending_rate_id_q;
      active_align_q      <= pending_align_q;
      active_buf_start_q  <= pending_buf_start_q;
    end else if (capture_active) begin
      active_k_q          <= selected_k;
      active_m_q          <= selected_m;
      active_pad_base_q   <= selected_pad_base;
      active_pad_rem_q    <= selected_pad_rem;
      active_rate_id_q    <= selected_rate_id;
      active_align_q      <= cfg_align;
      active_buf_start_q  <= cfg_buf_start;
    end
  end

  // The matcher grants its credits once after each core reset, so the limit
  // is taken only in reset and holds until the next one
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_max_q <= cfg_credit_max;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign prof_k        = active_k_q;
  assign prof_m        = active_m_q;
  assign prof_pad_base = active_pad_base_q;
  assign prof_pad_rem  = active_pad_rem_q;
  assign prof_rate_id  = active_rate_id_q;
  assign align_word    = active_align_q;
  assign credit_max    = credit_max_q;
  assign dp_run        = dp_run_q;
  assign egress_hold   = egress_hold_q;
  assign clock_select  = clock_select_q;
  assign mb_rate_sel   = mb_rate_sel_q;
  assign running       = running_q;
  assign active_sel    = active_sel_q;
  assign sf_count      = sf_count_q;

endmodule
