// ============================================================================
// four_state_tb.sv    Unknown control outputs after reset
// ============================================================================

`include "tb/romblon_psf_bench_pkg.sv"

`timescale 1ps/1ps

module four_state_tb;

  import romblon_psf_bench_pkg::*;

  // ==========================================================================
  // Times and registers
  // ==========================================================================

  // The resets are held from RESET_AT to RELEASE_AT. Outputs are checked
  // from CHECK_FROM, when the resets have been low for eight pclk cycles,
  // to the end of the run.
  localparam longint RESET_AT   = 64'd100;
  localparam longint CHECK_FROM = 64'd40_100;
  localparam longint RELEASE_AT = 64'd60_100;
  localparam longint END_AT     = 64'd560_000;

  localparam int BURST_COLUMNS = 24;

  // ==========================================================================
  // Device
  // ==========================================================================

  localparam logic RESET_START = 1'b1;
  localparam bit   SCAN_BENCH  = 1'b0;

  real phase_a = 0.0, phase_b = 137.0, phase_otn = 311.0, phase_p = 1700.0;

  `include "tb/romblon_psf_bench_dut.svh"

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Outputs change only on clk_a, clk_b and pclk edges, and none of these
  // falls 50 ps past a multiple of 100 ps, so the samples taken there
  // never race an edge
  int words;
  int irq_changes;
  int reads;

  task automatic unknown(input string name);
    $display("FOUR STATE FAIL: %s at %0.3f ns", name, $realtime / 1000.0);
    $stop;
  endtask

  initial begin
    logic last_irq;

    #(CHECK_FROM + 50);
    last_irq = irq;
    forever begin
      if ($isunknown(mb_valid)) unknown("mb_valid");
      if ($isunknown(mb_rate_sel)) unknown("mb_rate_sel");
      if ($isunknown(pready)) unknown("pready");
      if ($isunknown(pslverr)) unknown("pslverr");
      if ($isunknown(irq)) unknown("irq");
      if (mb_valid === 1'b1 && $isunknown(mb_start)) unknown("mb_start");
      if (mb_valid === 1'b1 && $isunknown(mb_data)) unknown("mb_data");
      if (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0 && $isunknown(prdata)) unknown("prdata");
      if (irq !== last_irq) irq_changes++;
      last_irq = irq;
      #100;
    end
  end

  // ==========================================================================
  // Matcher stand-in
  // ==========================================================================

  // Grants CREDIT_MAX credits from the 8th edge after the release and
  // returns each credit 4 cycles after its word
  int         release_edges;
  int         grant_left;
  logic [3:0] credit_pipe;
  logic [1:0] ack_sync = 2'b00;

  always @(posedge clk_a) begin
    if (rst_core_n !== 1'b1) begin
      release_edges = 0;
      grant_left    = reset_value(CREDIT_MAX);
      credit_pipe   = 4'd0;
      mb_credit   <= 1'b0;
    end else begin
      release_edges++;
      credit_pipe = {credit_pipe[2:0], mb_valid === 1'b1};
      if (mb_valid === 1'b1) words++;
      if (release_edges >= 8 && grant_left > 0) begin
        grant_left--;
        mb_credit <= 1'b1;
      end else begin
        mb_credit <= credit_pipe[3];
      end
    end
    ack_sync = {ack_sync[0], mb_rate_sel};
    mb_rate_ack <= ack_sync[1];
  end

  // ==========================================================================
  // Framer burst
  // ==========================================================================

  int burst_left;

  always @(posedge clk_otn) begin
    if (burst_left > 0) begin
      otn_valid  <= 1'b1;
      otn_data   <= {16{32'(BURST_COLUMNS - burst_left) * 32'h9E37_79B1}};
      otn_tag    <= 8'(BURST_COLUMNS - burst_left);
      burst_left  = burst_left - 1;
    end else begin
      otn_valid  <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic        error;

    #(RESET_AT);
    rst_core_n = 1'b0;
    rst_otn_n  = 1'b0;
    presetn    = 1'b0;
    #(RELEASE_AT - RESET_AT);
    presetn    = 1'b1;
    rst_otn_n  = 1'b1;
    rst_core_n = 1'b1;

    // Start level of 8 words and the underflow event on irq
    apb_transfer(1'b1, BUF_START, 32'd8, data, error);
    apb_transfer(1'b1, IRQ_EN, 32'h1 << EV_UNDERFLOW, data, error);
    apb_transfer(1'b1, CTRL, RUN, data, error);
    burst_left = BURST_COLUMNS;

    // One read while the words leave
    wait (words > 0);
    apb_transfer(1'b0, STATUS, 32'd0, data, error);
    reads++;
    $display("STATUS read %08h at %0.3f ns", data, $realtime / 1000.0);

    #(END_AT - $realtime);
    $display("egress words %0d, irq changes %0d, APB reads %0d, checked from %0.3f ns to %0.3f ns",
             words, irq_changes, reads, CHECK_FROM / 1000.0, $realtime / 1000.0);
    if (words == 0) begin
      $display("FOUR STATE FAIL: no egress word was sent");
      $stop;
    end
    if (irq_changes == 0) begin
      $display("FOUR STATE FAIL: irq never changed");
      $stop;
    end
    $display("FOUR STATE PASS");
    $finish;
  end

  initial begin
    #(END_AT + 64'd100_000);
    $display("FOUR STATE FAIL: time-out");
    $stop;
  end

endmodule
