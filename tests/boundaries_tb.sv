// ============================================================================
// boundaries_tb.sv    Smallest block of each BOUNDARIES, at the ports
// ============================================================================

// The block is built with the parameter BOUNDARIES of this bench (1, 2 or 3,
// given to Icarus with -P). For each, the smallest legal block KMIN of
// specification section 1 is taken from the table there, not from the RTL.
// A CTRL write that runs a HI profile of k = KMIN - 8 bits must be refused
// (pslverr high, CTRL.RUN still 0), and one with k = KMIN must be accepted
// (pslverr low, CTRL.RUN 1), section 4.3. The rest of the profile is legal
// for both: M = 64 makes M x k a multiple of 512 for any k that is a
// multiple of 8, and PAD_BASE = PAD_REM = 0 keeps the hole inside the block.
// The signoff bench cannot show this, because it builds the design with its
// default BOUNDARIES = 1 and may not override parameters.

`include "tb/romblon_psf_bench_pkg.sv"

`timescale 1ps/1ps

module boundaries_tb #(
  parameter int BOUNDARIES = 1
);

  import romblon_psf_bench_pkg::*;

  localparam longint RESET_AT   = 64'd100;
  localparam longint RELEASE_AT = 64'd60_100;
  localparam longint TIME_OUT   = 64'd5_000_000;

  // Specification section 1, smallest block k for each BOUNDARIES
  localparam int SPEC_KMIN = (BOUNDARIES == 1) ? 512 :
                             (BOUNDARIES == 2) ? 256 :
                             (BOUNDARIES == 3) ? 176 : 0;

  // ==========================================================================
  // Device
  // ==========================================================================

  localparam logic RESET_START = 1'b1;
  localparam bit   SCAN_BENCH  = 1'b0;

  real phase_a = 0.0, phase_b = 137.0, phase_otn = 311.0, phase_p = 1700.0;

  `include "tb/romblon_psf_bench_dut.svh"

  // The device include instantiates the block with its default parameters
  defparam dut.BOUNDARIES = BOUNDARIES;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int errors;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("ok: %s", what);
    end else begin
      $display("BOUNDARIES FAIL: BOUNDARIES = %0d: %s", BOUNDARIES, what);
      errors++;
    end
  endtask

  // Runs the HI profile of k bits and checks the verdict
  task automatic try_block(input int k, input bit legal);
    logic [31:0] data;
    logic        error;
    string       verdict;
    apb_transfer(1'b1, HI_BLOCK, 32'(k), data, error);
    check(!error, $sformatf("HI_BLOCK = %0d written", k));
    verdict = legal ? "accepted" : "refused";
    apb_transfer(1'b1, CTRL, RUN, data, error);
    check(error == !legal, $sformatf("CTRL.RUN with k = %0d %s (pslverr %b)", k, verdict, error));
    apb_transfer(1'b0, CTRL, 32'd0, data, error);
    check(!error && data[0] == legal, $sformatf("CTRL.RUN reads %b after k = %0d", data[0], k));
  endtask

  initial begin
    logic [31:0] data;
    logic        error;

    if (SPEC_KMIN == 0) begin
      $display("BOUNDARIES FAIL: BOUNDARIES = %0d is outside 1 to 3", BOUNDARIES);
      $stop;
    end

    #(RESET_AT);
    rst_core_n = 1'b0;
    rst_otn_n  = 1'b0;
    presetn    = 1'b0;
    #(RELEASE_AT - RESET_AT);
    presetn    = 1'b1;
    rst_otn_n  = 1'b1;
    rst_core_n = 1'b1;

    apb_transfer(1'b1, HI_BLOCKS, 32'd64, data, error);
    check(!error, "HI_BLOCKS = 64 written");
    apb_transfer(1'b1, HI_PAD, 32'd0, data, error);
    check(!error, "HI_PAD = 0 written");

    try_block(SPEC_KMIN - 8, 1'b0);
    try_block(SPEC_KMIN, 1'b1);

    if (errors != 0) begin
      $display("BOUNDARIES FAIL: BOUNDARIES = %0d, KMIN %0d: %0d checks failed", BOUNDARIES, SPEC_KMIN,
               errors);
      $stop;
    end
    $display("BOUNDARIES PASS: BOUNDARIES = %0d, KMIN %0d", BOUNDARIES, SPEC_KMIN);
    $finish;
  end

  initial begin
    #(TIME_OUT);
    $display("BOUNDARIES FAIL: time-out");
    $stop;
  end

endmodule
