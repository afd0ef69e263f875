// ============================================================================
// sync_pulse.sv    Event synchronizer by request and acknowledge
// ============================================================================

module sync_pulse (
  input  logic source_clk,
  input  logic source_rst,
  input  logic pulse_in,
  input  logic dest_clk,
  input  logic dest_rst,
  output logic pulse_out
);

  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_sync;
  logic pending_q;
  logic hold_q;
  logic dest_load;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  sync_bit u_request_sync (
    .clk      (source_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // An event waits in pending_q until a request takes it into hold_q, which
  // then stays still until the next acknowledge. A pulse in the cycle of an
  // acknowledge stays pending for the next request.
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      acknowledge_q <= 1'b0;
      pending_q     <= 1'b0;
      hold_q        <= 1'b0;
    end else if (request_sync != acknowledge_q) begin
      acknowledge_q <= request_sync;
      pending_q     <= pulse_in;
      hold_q        <= pending_q;
    end else if (pulse_in) begin
      pending_q     <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------

  sync_bit u_acknowledge_sync (
    .clk      (dest_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  assign dest_load = (acknowledge_sync == request_q) & ~dest_rst;

  always_ff @(posedge dest_clk) begin
    if (dest_rst) begin
      request_q <= 1'b0;
    end else if (dest_load) begin
      request_q <= ~request_q;
    end
  end

  assign pulse_out = dest_load & hold_q;

endmodule
