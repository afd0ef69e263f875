// ============================================================================
// apb_regs.sv    APB register map, events and interrupt
// ============================================================================

module apb_regs #(
  parameter int BOUNDARIES = 1
) (
  input  logic        clk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Registers to the core
  output logic        cfg_run,
  output logic        cfg_rate_sel,
  output logic [11:0] cfg_hi_block,
  output logic [9:0]  cfg_hi_blocks,
  output logic [10:0] cfg_hi_pad_base,
  output logic [9:0]  cfg_hi_pad_rem,
  output logic [7:0]  cfg_hi_rate_id,
  output logic [11:0] cfg_lo_block,
  output logic [9:0]  cfg_lo_blocks,
  output logic [10:0] cfg_lo_pad_base,
  output logic [9:0]  cfg_lo_pad_rem,
  output logic [7:0]  cfg_lo_rate_id,
  output logic [63:0] cfg_align,
  output logic [7:0]  cfg_buf_start,
  output logic [4:0]  cfg_credit_max,

  // Status, counts and events from clk_otn and core
  input  logic        otn_clk,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_running,
  input  logic        core_active_sel,
  input  logic [15:0] tag_error_count,
  input  logic [15:0] overflow_count,
  input  logic [15:0] sf_count,
  input  logic        ev_underflow,
  input  logic        ev_credit_ovf
);

  // ---------------------------------------------------------------------------
  // Map
  // ---------------------------------------------------------------------------

  localparam logic [4:0] CTRL          = 5'd0;
  localparam logic [4:0] STATUS        = 5'd1;
  localparam logic [4:0] EVENTS        = 5'd2;
  localparam logic [4:0] IRQ_EN        = 5'd3;
  localparam logic [4:0] ALIGN_LO      = 5'd4;
  localparam logic [4:0] ALIGN_HI      = 5'd5;
  localparam logic [4:0] BUF_START     = 5'd6;
  localparam logic [4:0] CREDIT_MAX    = 5'd7;
  localparam logic [4:0] HI_BLOCK      = 5'd8;
  localparam logic [4:0] HI_BLOCKS     = 5'd9;
  localparam logic [4:0] HI_PAD        = 5'd10;
  localparam logic [4:0] HI_RATE_ID    = 5'd11;
  localparam logic [4:0] LO_BLOCK      = 5'd12;
  localparam logic [4:0] LO_BLOCKS     = 5'd13;
  localparam logic [4:0] LO_PAD        = 5'd14;
  localparam logic [4:0] LO_RATE_ID    = 5'd15;
  localparam logic [4:0] TAG_ERR_COUNT = 5'd16;
  localparam logic [4:0] OVF_COUNT     = 5'd17;
  localparam logic [4:0] SF_COUNT      = 5'd18;
  localparam logic [4:0] IRQ_STATUS    = 5'd19;

  localparam logic [31:0] ALIGN_LO_RESET   = 32'h2828_5AA5;
  localparam logic [31:0] ALIGN_HI_RESET   = 32'hF6F6_F628;
  localparam logic [7:0]  BUF_START_RESET  = 8'h20;
  localparam logic [4:0]  CREDIT_MAX_RESET = 5'h10;
  localparam logic [11:0] HI_BLOCK_RESET   = 12'h800;
  localparam logic [9:0]  HI_BLOCKS_RESET  = 10'h019;
  localparam logic [10:0] HI_BASE_RESET    = 11'h168;
  localparam logic [9:0]  HI_REM_RESET     = 10'h010;
  localparam logic [7:0]  HI_RATE_RESET    = 8'hC4;
  localparam logic [11:0] LO_BLOCK_RESET   = 12'h208;
  localparam logic [9:0]  LO_BLOCKS_RESET  = 10'h040;
  localparam logic [10:0] LO_BASE_RESET    = 11'h06C;
  localparam logic [9:0]  LO_REM_RESET     = 10'h012;
  localparam logic [7:0]  LO_RATE_RESET    = 8'hC3;

  localparam logic [11:0] KMIN = (BOUNDARIES == 1) ? 12'd512 : (BOUNDARIES == 2) ? 12'd256 : 12'd176;

  logic        rst;
  logic        rst_q;
  logic        otn_rst;
  logic        core_rst;

  logic [4:0]  index;
  logic        mapped;
  logic        write_strobe;
  logic        write_accepted;
  logic [31:0] read_value;
  logic [31:0] prdata_q;
  logic        unmapped_q;
  logic        refused_q;

  logic        ctrl_run_q;
  logic        ctrl_rate_sel_q;
  logic [5:0]  events_q;
  logic [5:0]  irq_en_q;
  logic [31:0] align_lo_q;
  logic [31:0] align_hi_q;
  logic [7:0]  buf_start_q;
  logic [4:0]  credit_max_q;
  logic [11:0] hi_block_q;
  logic [9:0]  hi_blocks_q;
  logic [10:0] hi_pad_base_q;
  logic [9:0]  hi_pad_rem_q;
  logic [7:0]  hi_rate_id_q;
  logic [11:0] lo_block_q;
  logic [9:0]  lo_blocks_q;
  logic [10:0] lo_pad_base_q;
  logic [9:0]  lo_pad_rem_q;
  logic [7:0]  lo_rate_id_q;
  logic        irq_q;

  logic        running_sync;
  logic        active_sel_sync;
  logic        switching;
  logic        switching_q;
  logic        core_reset_sync;
  logic        reset_from_lo_q;
  logic        reset_switch_done;

  logic        tag_error_load;
  logic [15:0] tag_error_copy;
  logic [15:0] tag_error_count_q;
  logic        tag_error_loaded_q;
  logic        overflow_load;
  logic [15:0] overflow_copy;
  logic [15:0] overflow_count_q;
  logic        overflow_loaded_q;
  logic        sf_load;
  logic [15:0] sf_copy;
  logic [15:0] sf_count_q;
  logic        underflow_pulse;
  logic        credit_ovf_pulse;

  logic        new_run;
  logic        new_rate_sel;
  logic [11:0] check_k;
  logic [9:0]  check_m;
  logic [10:0] check_pad_base;
  logic [9:0]  check_pad_rem;
  logic [5:0]  check_k_words;
  logic        words_whole;
  logic        k_bad;
  logic        m_bad;
  logic        pad_bad;
  logic        limits_bad;
  logic        ctrl_refused;

  logic [5:0]  event_set;
  logic [5:0]  event_clear;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // The source halves of the copies and events reset with presetn, not
  // with their own domain, so a reset of clk_otn or the core alone leaves
  // every handshake in step. Such a reset still clears its domain's counts,
  // and the next copy of a count that was not 0 sets TAG_ERR or OVERFLOW.
  reset_sync u_otn_reset (
    .clk       (otn_clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (otn_rst)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  assign index          = paddr[6:2];
  assign mapped         = (paddr[11:7] == 5'd0) & (index <= IRQ_STATUS);
  assign write_strobe   = psel & penable & pwrite & ~rst;
  assign write_accepted = write_strobe & ~unmapped_q & ~refused_q;

  // The check, the read data and the error are registered from the setup
  // phase and refreshed every cycle, also in reset. An access held in its
  // access phase by reset then completes from the register values it sees.
  always_ff @(posedge clk) begin
    unmapped_q <= psel & ~mapped;
    refused_q  <= psel & pwrite & mapped & (index == CTRL) & ctrl_refused;
  end

  always_ff @(posedge clk) begin
    if (psel & ~pwrite & mapped) begin
      prdata_q <= read_value;
    end else begin
      prdata_q <= 32'd0;
    end
  end

  assign prdata  = prdata_q;
  assign pslverr = unmapped_q | refused_q;
  assign pready  = ~rst;

  // ---------------------------------------------------------------------------
  // CTRL check
  // ---------------------------------------------------------------------------

  assign new_run      = pwdata[0];
  assign new_rate_sel = pwdata[1];

  assign check_k        = new_rate_sel ? lo_block_q    : hi_block_q;
  assign check_m        = new_rate_sel ? lo_blocks_q   : hi_blocks_q;
  assign check_pad_base = new_rate_sel ? lo_pad_base_q : hi_pad_base_q;
  assign check_pad_rem  = new_rate_sel ? lo_pad_rem_q  : hi_pad_rem_q;

  // M x k is a multiple of 512 when the trailing zeros of M and of k / 8
  // add up to six or more
  assign check_k_words = check_k[8:3];

  always_comb begin
    words_whole = 1'b0;
    for (int zeros = 0; zeros <= 6; zeros++) begin
      if (((check_m & ((10'd1 << zeros) - 10'd1)) == 10'd0) & ((check_k_words & ((6'd1 << (6 - zeros)) - 6'd1)) == 6'd0)) begin
        words_whole = 1'b1;
      end
    end
  end

  assign k_bad      = (check_k[2:0] != 3'd0) | (check_k < KMIN) | (check_k > 12'd2048);
  assign m_bad      = (check_m == 10'd0) | ~words_whole;
  assign pad_bad    = (check_pad_rem >= check_m) | ({1'b0, check_pad_base} + 12'd73 > check_k);
  assign limits_bad = (credit_max_q == 5'd0) | (buf_start_q == 8'd0) | (buf_start_q > 8'd128);

  assign ctrl_refused = ((new_rate_sel != ctrl_rate_sel_q) & switching) | (new_run & (k_bad | m_bad | pad_bad | limits_bad));

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_run_q      <= 1'b0;
      ctrl_rate_sel_q <= 1'b0;
    end else if (write_accepted & (index == CTRL)) begin
      ctrl_run_q      <= pwdata[0];
      ctrl_rate_sel_q <= pwdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_en_q <= 6'd0;
    end else if (write_accepted & (index == IRQ_EN)) begin
      irq_en_q <= pwdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_lo_q <= ALIGN_LO_RESET;
    end else if (write_accepted & (index == ALIGN_LO)) begin
      align_lo_q <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_hi_q <= ALIGN_HI_RESET;
    end else if (write_accepted & (index == ALIGN_HI)) begin
      align_hi_q <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_start_q <= BUF_START_RESET;
    end else if (write_accepted & (index == BUF_START)) begin
      buf_start_q <= pwdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_max_q <= CREDIT_MAX_RESET;
    end else if (write_accepted & (index == CREDIT_MAX)) begin
      credit_max_q <= pwdata[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hi_block_q <= HI_BLOCK_RESET;
    end else if (write_accepted & (index == HI_BLOCK)) begin
      hi_block_q <= pwdata[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hi_blocks_q <= HI_BLOCKS_RESET;
    end else if (write_accepted & (index == HI_BLOCKS)) begin
      hi_blocks_q <= pwdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hi_pad_base_q <= HI_BASE_RESET;
      hi_pad_rem_q  <= HI_REM_RESET;
    end else if (write_accepted & (index == HI_PAD)) begin
      hi_pad_base_q <= pwdata[10:0];
      hi_pad_rem_q  <= pwdata[25:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hi_rate_id_q <= HI_RATE_RESET;
    end else if (write_accepted & (index == HI_RATE_ID)) begin
      hi_rate_id_q <= pwdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_block_q <= LO_BLOCK_RESET;
    end else if (write_accepted & (index == LO_BLOCK)) begin
      lo_block_q <= pwdata[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_blocks_q <= LO_BLOCKS_RESET;
    end else if (write_accepted & (index == LO_BLOCKS)) begin
      lo_blocks_q <= pwdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_pad_base_q <= LO_BASE_RESET;
      lo_pad_rem_q  <= LO_REM_RESET;
    end else if (write_accepted & (index == LO_PAD)) begin
      lo_pad_base_q <= pwdata[10:0];
      lo_pad_rem_q  <= pwdata[25:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_rate_id_q <= LO_RATE_RESET;
    end else if (write_accepted & (index == LO_RATE_ID)) begin
      lo_rate_id_q <= pwdata[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------

  sync_bit u_running_sync (
    .clk      (clk),
    .data_in  (core_running),
    .data_out (running_sync)
  );

  sync_bit u_active_sel_sync (
    .clk      (clk),
    .data_in  (core_active_sel),
    .data_out (active_sel_sync)
  );

  sync_bit u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  assign switching = ctrl_rate_sel_q ^ active_sel_sync;

  // SWITCHING is followed in reset too, so a switch that ends after the
  // release sets SWITCH_DONE as usual
  always_ff @(posedge clk) begin
    switching_q <= switching;
    rst_q       <= rst;
  end

  // A presetn in FUNC_LO requests a switch that can end before the release.
  // The flag notes FUNC_LO during the reset, and a core reset clears it,
  // which also covers the undefined ACTIVE_SEL of the power-up reset.
  always_ff @(posedge clk) begin
    if (rst & core_reset_sync) begin
      reset_from_lo_q <= 1'b0;
    end else if (rst & active_sel_sync) begin
      reset_from_lo_q <= 1'b1;
    end else if (~rst) begin
      reset_from_lo_q <= 1'b0;
    end
  end

  assign reset_switch_done = rst_q & ~rst & reset_from_lo_q & ~switching;

  // ---------------------------------------------------------------------------
  // Counter copies
  // ---------------------------------------------------------------------------

  sync_count u_tag_error_copy (
    .source_clk   (otn_clk),
    .source_rst   (otn_rst),
    .source_count (tag_error_count),
    .dest_clk     (clk),
    .dest_rst     (rst),
    .dest_load    (tag_error_load),
    .dest_count   (tag_error_copy)
  );

  sync_count u_overflow_copy (
    .source_clk   (otn_clk),
    .source_rst   (otn_rst),
    .source_count (overflow_count),
    .dest_clk     (clk),
    .dest_rst     (rst),
    .dest_load    (overflow_load),
    .dest_count   (overflow_copy)
  );

  sync_count u_sf_copy (
    .source_clk   (core_clk),
    .source_rst   (core_rst),
    .source_count (sf_count),
    .dest_clk     (clk),
    .dest_rst     (rst),
    .dest_load    (sf_load),
    .dest_count   (sf_copy)
  );

  // The first copy after reset only loads
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error_count_q  <= 16'd0;
      tag_error_loaded_q <= 1'b0;
    end else if (tag_error_load) begin
      tag_error_count_q  <= tag_error_copy;
      tag_error_loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count_q  <= 16'd0;
      overflow_loaded_q <= 1'b0;
    end else if (overflow_load) begin
      overflow_count_q  <= overflow_copy;
      overflow_loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sf_count_q <= 16'd0;
    end else if (sf_load) begin
      sf_count_q <= sf_copy;
    end
  end

  // ---------------------------------------------------------------------------
  // Single events from the core
  // ---------------------------------------------------------------------------

  sync_pulse u_underflow_pulse (
    .source_clk (core_clk),
    .source_rst (core_rst),
    .pulse_in   (ev_underflow),
    .dest_clk   (clk),
    .dest_rst   (rst),
    .pulse_out  (underflow_pulse)
  );

  sync_pulse u_credit_ovf_pulse (
    .source_clk (core_clk),
    .source_rst (core_rst),
    .pulse_in   (ev_credit_ovf),
    .dest_clk   (clk),
    .dest_rst   (rst),
    .pulse_out  (credit_ovf_pulse)
  );

  // ---------------------------------------------------------------------------
  // Events and interrupt
  // ---------------------------------------------------------------------------

  assign event_set[0] = tag_error_load & tag_error_loaded_q & (tag_error_copy != tag_error_count_q);
  assign event_set[1] = overflow_load & overflow_loaded_q & (overflow_copy != overflow_count_q);
  assign event_set[2] = underflow_pulse;
  assign event_set[3] = credit_ovf_pulse;
  assign event_set[4] = write_strobe & refused_q;
  assign event_set[5] = (switching_q & ~switching) | reset_switch_done;

  assign event_clear = (write_accepted & (index == EVENTS)) ? pwdata[5:0] : 6'd0;

  // Set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= 6'd0;
    end else begin
      events_q <= (events_q & ~event_clear) | event_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(events_q & irq_en_q);
    end
  end

  assign irq = irq_q;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (index)
      CTRL:          read_value = {30'd0, ctrl_rate_sel_q, ctrl_run_q};
      STATUS:        read_value = {29'd0, switching, active_sel_sync, running_sync};
      EVENTS:        read_value = {26'd0, events_q};
      IRQ_EN:        read_value = {26'd0, irq_en_q};
      ALIGN_LO:      read_value = align_lo_q;
      ALIGN_HI:      read_value = align_hi_q;
      BUF_START:     read_value = {24'd0, buf_start_q};
      CREDIT_MAX:    read_value = {27'd0, credit_max_q};
      HI_BLOCK:      read_value = {20'd0, hi_block_q};
      HI_BLOCKS:     read_value = {22'd0, hi_blocks_q};
      HI_PAD:        read_value = {6'd0, hi_pad_rem_q, 5'd0, hi_pad_base_q};
      HI_RATE_ID:    read_value = {24'd0, hi_rate_id_q};
      LO_BLOCK:      read_value = {20'd0, lo_block_q};
      LO_BLOCKS:     read_value = {22'd0, lo_blocks_q};
      LO_PAD:        read_value = {6'd0, lo_pad_rem_q, 5'd0, lo_pad_base_q};
      LO_RATE_ID:    read_value = {24'd0, lo_rate_id_q};
      TAG_ERR_COUNT: read_value = {16'd0, tag_error_count_q};
      OVF_COUNT:     read_value = {16'd0, overflow_count_q};
      SF_COUNT:      read_value = {16'd0, sf_count_q};
      IRQ_STATUS:    read_value = {26'd0, events_q & irq_en_q};
      default:       read_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Outputs to the core
  // ---------------------------------------------------------------------------

  assign cfg_run         = ctrl_run_q;
  assign cfg_rate_sel    = ctrl_rate_sel_q;
  assign cfg_hi_block    = hi_block_q;
  assign cfg_hi_blocks   = hi_blocks_q;
  assign cfg_hi_pad_base = hi_pad_base_q;
  assign cfg_hi_pad_rem  = hi_pad_rem_q;
  assign cfg_hi_rate_id  = hi_rate_id_q;
  assign cfg_lo_block    = lo_block_q;
  assign cfg_lo_blocks   = lo_blocks_q;
  assign cfg_lo_pad_base = lo_pad_base_q;
  assign cfg_lo_pad_rem  = lo_pad_rem_q;
  assign cfg_lo_rate_id  = lo_rate_id_q;
  assign cfg_align       = {align_hi_q, align_lo_q};
  assign cfg_buf_start   = buf_start_q;
  assign cfg_credit_max  = credit_max_q;

endmodule
