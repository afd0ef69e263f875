// ============================================================================
// romblon_psf.sv    Romblon-PSF frame builder slice
// ============================================================================

module romblon_psf #(
  parameter int BOUNDARIES = 1
) (
  // Clocks and resets
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_otn,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_otn_n,
  input  logic         presetn,

  // Ingress
  input  logic         otn_valid,
  input  logic [511:0] otn_data,
  input  logic [7:0]   otn_tag,

  // Egress and credit return
  output logic         mb_valid,
  output logic [511:0] mb_data,
  output logic [63:0]  mb_start,
  input  logic         mb_credit,
  output logic         mb_rate_sel,
  input  logic         mb_rate_ack,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                        core_clk;
  logic                        otn_clk;
  logic                        apb_clk;
  logic                        core_rst;
  logic                        lo_enabled;
  logic                        clock_select;

  logic                        cfg_run;
  logic                        cfg_rate_sel;
  logic [11:0]                 cfg_hi_block;
  logic [9:0]                  cfg_hi_blocks;
  logic [10:0]                 cfg_hi_pad_base;
  logic [9:0]                  cfg_hi_pad_rem;
  logic [7:0]                  cfg_hi_rate_id;
  logic [11:0]                 cfg_lo_block;
  logic [9:0]                  cfg_lo_blocks;
  logic [10:0]                 cfg_lo_pad_base;
  logic [9:0]                  cfg_lo_pad_rem;
  logic [7:0]                  cfg_lo_rate_id;
  logic [63:0]                 cfg_align;
  logic [7:0]                  cfg_buf_start;
  logic [4:0]                  cfg_credit_max;

  logic                        otn_group_rst;
  logic                        otn_ready;
  logic                        write_enable;
  logic [6:0]                  write_address;
  logic [511:0]                write_data;
  logic [7:0]                  write_pointer_gray;
  logic [7:0]                  read_pointer_otn;
  logic [15:0]                 tag_error_count;
  logic [15:0]                 overflow_count;

  logic                        rd_en;
  logic [511:0]                rd_data;
  logic                        rd_ready;
  logic [7:0]                  buf_fill;

  logic [11:0]                 prof_k;
  logic [9:0]                  prof_m;
  logic [10:0]                 prof_pad_base;
  logic [9:0]                  prof_pad_rem;
  logic [7:0]                  prof_rate_id;
  logic [63:0]                 align_word;
  logic [4:0]                  credit_max;
  logic                        dp_run;
  logic                        egress_hold;
  logic                        dp_idle;
  logic                        credits_full;
  logic                        ev_underflow;
  logic                        ev_credit_ovf;
  logic                        ev_sf_sent;
  logic                        core_running;
  logic                        core_active_sel;
  logic [15:0]                 sf_count;

  logic [4:0]                  advance;
  logic                        p0_valid;
  logic                        p1_valid;
  logic                        word_request;
  logic                        window_ok_next;
  logic [2:0]                  held_words;
  logic [1023:0]               window;
  logic [8:0]                  read_pointer;
  logic [BOUNDARIES-1:0]       p0_start_valid;
  logic [BOUNDARIES-1:0][5:0]  p0_start_byte;
  logic [BOUNDARIES:0][9:0]    p0_client_start;
  logic [BOUNDARIES:0][9:0]    p0_hole_sum;
  logic [9:0]                  p0_client_count;
  logic                        p0_header;
  logic                        p0_last;
  logic [BOUNDARIES:0][511:0]  p3_segment;
  logic [BOUNDARIES-1:0]       p3_start_valid;
  logic [BOUNDARIES-1:0][5:0]  p3_start_byte;
  logic [BOUNDARIES:0][9:0]    p3_client_start;
  logic                        p3_header;
  logic                        p3_last;
  logic [511:0]                p4_data;
  logic [63:0]                 p4_start;
  logic                        p4_last;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clocks and core reset
  // ---------------------------------------------------------------------------

  core_clock u_core_clock (
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .clk_otn          (clk_otn),
    .pclk             (pclk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .rst_core_n       (rst_core_n),
    .rate_sel_request (cfg_rate_sel),
    .core_select      (clock_select),
    .core_clk         (core_clk),
    .otn_clk          (otn_clk),
    .apb_clk          (apb_clk),
    .lo_enabled       (lo_enabled)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // ---------------------------------------------------------------------------
  // Ingress and buffer
  // ---------------------------------------------------------------------------

  ingress u_ingress (
    .clk                (otn_clk),
    .rst                (otn_group_rst),
    .buffer_ready       (otn_ready),
    .otn_valid          (otn_valid),
    .otn_data           (otn_data),
    .otn_tag            (otn_tag),
    .read_pointer       (read_pointer_otn),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pointer_gray (write_pointer_gray),
    .tag_error_count    (tag_error_count),
    .overflow_count     (overflow_count)
  );

  elastic_buffer u_elastic_buffer (
    .otn_clk            (otn_clk),
    .core_clk           (core_clk),
    .rst_otn_n          (rst_otn_n),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .otn_group_rst      (otn_group_rst),
    .otn_ready          (otn_ready),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer       (read_pointer_otn),
    .rd_en              (rd_en),
    .rd_data            (rd_data),
    .rd_ready           (rd_ready),
    .buf_fill           (buf_fill)
  );

  // ---------------------------------------------------------------------------
  // Core datapath
  // ---------------------------------------------------------------------------

  rate_match #(
    .BOUNDARIES (BOUNDARIES)
  ) u_rate_match (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .prof_k          (prof_k),
    .prof_m          (prof_m),
    .prof_pad_base   (prof_pad_base),
    .prof_pad_rem    (prof_pad_rem),
    .dp_run          (dp_run),
    .advance_p0      (advance[0]),
    .word_request    (word_request),
    .p0_start_valid  (p0_start_valid),
    .p0_start_byte   (p0_start_byte),
    .p0_client_start (p0_client_start),
    .p0_hole_sum     (p0_hole_sum),
    .p0_client_count (p0_client_count),
    .p0_header       (p0_header),
    .p0_last         (p0_last)
  );

  gearbox u_gearbox (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_en           (rd_en),
    .advance_p1      (advance[1]),
    .p0_valid        (p0_valid),
    .p1_valid        (p1_valid),
    .p0_client_count (p0_client_count),
    .window_ok_next  (window_ok_next),
    .held_words      (held_words),
    .window          (window),
    .read_pointer    (read_pointer)
  );

  pad_insert #(
    .BOUNDARIES (BOUNDARIES)
  ) u_pad_insert (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .advance_p1      (advance[1]),
    .advance_p2      (advance[2]),
    .advance_p3      (advance[3]),
    .window          (window),
    .read_pointer    (read_pointer),
    .p0_start_valid  (p0_start_valid),
    .p0_start_byte   (p0_start_byte),
    .p0_client_start (p0_client_start),
    .p0_hole_sum     (p0_hole_sum),
    .p0_header       (p0_header),
    .p0_last         (p0_last),
    .p3_segment      (p3_segment),
    .p3_start_valid  (p3_start_valid),
    .p3_start_byte   (p3_start_byte),
    .p3_client_start (p3_client_start),
    .p3_header       (p3_header),
    .p3_last         (p3_last)
  );

  superframe_assembler #(
    .BOUNDARIES (BOUNDARIES)
  ) u_superframe_assembler (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .advance_p4      (advance[4]),
    .align_word      (align_word),
    .prof_rate_id    (prof_rate_id),
    .p3_segment      (p3_segment),
    .p3_start_valid  (p3_start_valid),
    .p3_start_byte   (p3_start_byte),
    .p3_client_start (p3_client_start),
    .p3_header       (p3_header),
    .p3_last         (p3_last),
    .p4_data         (p4_data),
    .p4_start        (p4_start),
    .p4_last         (p4_last)
  );

  egress u_egress (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .mb_credit      (mb_credit),
    .mb_valid       (mb_valid),
    .mb_data        (mb_data),
    .mb_start       (mb_start),
    .credit_max     (credit_max),
    .egress_hold    (egress_hold),
    .credits_full   (credits_full),
    .dp_idle        (dp_idle),
    .ev_underflow   (ev_underflow),
    .ev_credit_ovf  (ev_credit_ovf),
    .ev_sf_sent     (ev_sf_sent),
    .word_request   (word_request),
    .window_ok_next (window_ok_next),
    .advance        (advance),
    .p0_valid       (p0_valid),
    .p1_valid       (p1_valid),
    .p4_data        (p4_data),
    .p4_start       (p4_start),
    .p4_last        (p4_last)
  );

  // ---------------------------------------------------------------------------
  // Control and registers
  // ---------------------------------------------------------------------------

  core_control u_core_control (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .cfg_run         (cfg_run),
    .cfg_rate_sel    (cfg_rate_sel),
    .cfg_hi_block    (cfg_hi_block),
    .cfg_hi_blocks   (cfg_hi_blocks),
    .cfg_hi_pad_base (cfg_hi_pad_base),
    .cfg_hi_pad_rem  (cfg_hi_pad_rem),
    .cfg_hi_rate_id  (cfg_hi_rate_id),
    .cfg_lo_block    (cfg_lo_block),
    .cfg_lo_blocks   (cfg_lo_blocks),
    .cfg_lo_pad_base (cfg_lo_pad_base),
    .cfg_lo_pad_rem  (cfg_lo_pad_rem),
    .cfg_lo_rate_id  (cfg_lo_rate_id),
    .cfg_align       (cfg_align),
    .cfg_buf_start   (cfg_buf_start),
    .cfg_credit_max  (cfg_credit_max),
    .buf_fill        (buf_fill),
    .held_words      (held_words),
    .dp_idle         (dp_idle),
    .credits_full    (credits_full),
    .ev_sf_sent      (ev_sf_sent),
    .lo_enabled      (lo_enabled),
    .prof_k          (prof_k),
    .prof_m          (prof_m),
    .prof_pad_base   (prof_pad_base),
    .prof_pad_rem    (prof_pad_rem),
    .prof_rate_id    (prof_rate_id),
    .align_word      (align_word),
    .credit_max      (credit_max),
    .dp_run          (dp_run),
    .egress_hold     (egress_hold),
    .clock_select    (clock_select),
    .mb_rate_sel     (mb_rate_sel),
    .mb_rate_ack     (mb_rate_ack),
    .running         (core_running),
    .active_sel      (core_active_sel),
    .sf_count        (sf_count)
  );

  apb_regs #(
    .BOUNDARIES (BOUNDARIES)
  ) u_apb_regs (
    .clk             (apb_clk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .cfg_run         (cfg_run),
    .cfg_rate_sel    (cfg_rate_sel),
    .cfg_hi_block    (cfg_hi_block),
    .cfg_hi_blocks   (cfg_hi_blocks),
    .cfg_hi_pad_base (cfg_hi_pad_base),
    .cfg_hi_pad_rem  (cfg_hi_pad_rem),
    .cfg_hi_rate_id  (cfg_hi_rate_id),
    .cfg_lo_block    (cfg_lo_block),
    .cfg_lo_blocks   (cfg_lo_blocks),
    .cfg_lo_pad_base (cfg_lo_pad_base),
    .cfg_lo_pad_rem  (cfg_lo_pad_rem),
    .cfg_lo_rate_id  (cfg_lo_rate_id),
    .cfg_align       (cfg_align),
    .cfg_buf_start   (cfg_buf_start),
    .cfg_credit_max  (cfg_credit_max),
    .otn_clk         (otn_clk),
    .core_clk        (core_clk),
    .core_reset      (core_rst),
    .core_running    (core_running),
    .core_active_sel (core_active_sel),
    .tag_error_count (tag_error_count),
    .overflow_count  (overflow_count),
    .sf_count        (sf_count),
    .ev_underflow    (ev_underflow),
    .ev_credit_ovf   (ev_credit_ovf)
  );

endmodule
