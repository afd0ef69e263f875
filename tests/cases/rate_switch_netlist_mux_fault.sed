# Deliberate test fault: the clk_b gate of the core clock multiplexer takes
# the clk_a gate's enable, so both clocks pass while FUNC_HI is selected.
s/(\.ENA(\\u_core_clock\.u_gate_lo\.enable )/(.ENA(\\u_core_clock.u_gate_hi.enable )/
