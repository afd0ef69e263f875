# ============================================================================
# clock_root_delay_removed.tcl    Clock tree with the pclk root delay removed
# ============================================================================

# Reads CLOCK_DB_IN, a database with a built tree, and writes CLOCK_DB_OUT
# with the delay chain between the pclk root OR and its tree bypassed. The pclk
# registers then clock well ahead of the other trees, so that
# scripts/clock_latency.tcl must fail on the output in every mode.

read_db $::env(CLOCK_DB_IN)
set block [ord::get_db_block]

set root_net [[[$block findInst u_core_clock.u_pclk_root_or.u_or] findITerm Y] getNet]
set removed 0
while 1 {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match clock_delay* [$buffer getName]]} {
    break
  }
  set output_net [[$buffer findITerm Y] getNet]
  set moved {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $moved {
    $iterm connect $root_net
  }
  odb::dbNet_destroy $output_net
  incr removed
}

if {$removed < 2} {
  error "fewer than two delay buffers behind the pclk root in $::env(CLOCK_DB_IN)"
}
puts "Bypassed $removed delay buffers behind the pclk root"
file mkdir [file dirname $::env(CLOCK_DB_OUT)]
write_db $::env(CLOCK_DB_OUT)
