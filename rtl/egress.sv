// ============================================================================
// egress.sv    Credit counter, egress register and stage advance
// ============================================================================

module egress (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // Matcher port
  input  logic         mb_credit,
  output logic         mb_valid,
  output logic [511:0] mb_data,
  output logic [63:0]  mb_start,

  // Control
  input  logic [4:0]   credit_max,
  input  logic         egress_hold,
  output logic         credits_full,
  output logic         dp_idle,
  output logic         ev_underflow,
  output logic         ev_credit_ovf,
  output logic         ev_sf_sent,

  // Stage status
  input  logic         word_request,
  input  logic         window_ok_next,

  // Stage advance, one cycle ahead
  output logic [4:0]   advance,
  output logic         p0_valid,
  output logic         p1_valid,

  // P4 word
  input  logic [511:0] p4_data,
  input  logic [63:0]  p4_start,
  input  logic         p4_last
);

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_in;
  logic [4:0] credit_count;
  logic       spend;
  logic       at_limit;

  assign at_limit     = (credit_count >= credit_max);
  assign credits_full = at_limit;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_in     <= 1'b0;
      credit_count  <= '0;
      ev_credit_ovf <= 1'b0;
    end else begin
      credit_in     <= mb_credit;
      ev_credit_ovf <= credit_in & !spend & at_limit;
      if (credit_in && !spend && !at_limit) begin
        credit_count <= credit_count + 5'd1;
      end else if (!credit_in && spend) begin
        credit_count <= credit_count - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Stage advance
  // ==========================================================================

  // Every enable is computed from registered state for the cycle after, so
  // no path runs from mb_credit or the counter to a clock gate. The
  // P0 to P4 enables serve the west half and spend serves the egress strip.
  logic [4:0] stage_valid;
  logic [4:0] valid_next;
  logic [4:0] advance_next;
  logic       window_ok;
  logic       credit_next;
  logic       spend_next;

  assign valid_next[0] = advance[0] ? word_request : stage_valid[0];
  assign valid_next[1] = advance[1] ? stage_valid[0] : stage_valid[1];
  assign valid_next[2] = advance[2] ? (stage_valid[1] & window_ok) : stage_valid[2];
  assign valid_next[3] = advance[3] ? stage_valid[2] : stage_valid[3];
  assign valid_next[4] = advance[4] ? stage_valid[3] : stage_valid[4];

  // A credit dropped at the limit is never spent, so a limit of 0 sends
  // nothing and the count cannot wrap
  assign credit_next = (credit_in & (!at_limit | spend)) | (credit_count > 5'd1) | ((credit_count == 5'd1) & !spend);
  assign spend_next  = valid_next[4] & credit_next & !egress_hold;

  assign advance_next[4] = !valid_next[4] | spend_next;
  assign advance_next[3] = !valid_next[3] | advance_next[4];
  assign advance_next[2] = !valid_next[2] | advance_next[3];
  assign advance_next[1] = !valid_next[1] | (advance_next[2] & window_ok_next);
  assign advance_next[0] = !valid_next[0] | advance_next[1];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
      advance     <= '0;
      spend       <= 1'b0;
      window_ok   <= 1'b0;
    end else begin
      stage_valid <= valid_next;
      advance     <= advance_next;
      spend       <= spend_next;
      window_ok   <= window_ok_next;
    end
  end

  assign dp_idle  = !word_request & (stage_valid == 5'd0);
  assign p0_valid = stage_valid[0];
  assign p1_valid = stage_valid[1];

  // Underflow, once per stall
  logic stall;
  logic stall_seen;

  assign stall = stage_valid[1] & advance[2] & !window_ok;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stall_seen   <= 1'b0;
      ev_underflow <= 1'b0;
    end else begin
      stall_seen   <= stall;
      ev_underflow <= stall & !stall_seen;
    end
  end

  // ==========================================================================
  // Egress register
  // ==========================================================================

  // mb_valid is clocked every cycle and the data only on a spent credit, so
  // a word is never presented twice.
  logic p5_clk;

  clock_gate u_gate_p5 (
    .clk         (core_clk),
    .enable      (spend),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    mb_data  <= p4_data;
    mb_start <= p4_start;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mb_valid   <= 1'b0;
      ev_sf_sent <= 1'b0;
    end else begin
      mb_valid   <= spend;
      ev_sf_sent <= spend & p4_last;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always @(posedge core_clk) begin
    if (!core_rst) begin
      spend_needs_credit: assert (!spend || (credit_count != 5'd0));
      spend_needs_word: assert (!spend || stage_valid[4]);
    end
  end

endmodule
