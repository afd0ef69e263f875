# ----------------------------------------------------------------------------
# CAPTURE.sdc    Scan capture mode, every root on scan_clk
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

source [file join $constraints scan_clock.sdc]

# ============================================================================
# Test inputs
# ============================================================================

# Capture: the roots and select branches take scan_clk through their scan
# gates and the reset synchronizers are held inactive, as in shift, but the
# scan flops take D. One scan_clk edge then moves every functional path at
# once, so the paths between roots, which cross asynchronous clocks in the
# functional modes, are timed here as paths of one clock with full setup
# and hold checks. No crossing bound applies in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Only scan_clk runs. The functional clock pins are held low, and their
# gates at every root are closed by test_mode as well.
set_case_analysis 0 [get_ports {clk_a clk_b clk_otn pclk}]

source [file join $constraints environment.sdc]
source [file join $constraints scan_ports.sdc]
source [file join $constraints resets.sdc]

# ============================================================================
# Functional pins, scan_clk
# ============================================================================

# The tester drives the functional inputs and strobes the functional
# outputs on scan_clk, with the 2000 ps of the scan pins.
set functional_inputs  [get_ports {otn_* mb_credit mb_rate_ack psel penable pwrite paddr* pwdata*}]
set functional_outputs [get_ports {mb_valid mb_data* mb_start* mb_rate_sel prdata* pready pslverr irq}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 2000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs
