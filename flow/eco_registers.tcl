# ============================================================================
# eco_registers.tcl    Registers whose next state the ECO changes
# ============================================================================

# Proves each register of the new synthesis equal to its namesake in the
# old one, with the kit's cell functions, and lists those that are not.
# Gate and net names differ between the two netlists, so the output of
# every flip-flop is first given a wire named after the flip-flop, which
# equiv_make then pairs. Every other internal name is hidden, since gate
# names such as _1234_ mean different gates in the two netlists, so that
# only registers and ports are matched and each proof reaches back to the
# registers of the cycle before.

source [file join [file dirname [info script]] settings.tcl]

set old_netlist  $::env(ECO_START_BUILD)/1_synth.v
set new_netlist  $::env(BUILD_DIR)/1_synth.v
set work         $::env(BUILD_DIR)/eco_compare
set output       $::env(BUILD_DIR)/eco_registers.txt

# Output pins of each macro, which are cut like flip-flop outputs
set macro_outputs  [dict create $macro_master rdata_out]

file mkdir $work

proc fail {message} {
  puts stderr "eco_registers: $message"
  exit 1
}

# ============================================================================
# Cut points
# ============================================================================

proc cut_outputs {source target} {
  global macro_outputs
  set in [open $source]
  set out [open $target w]
  set cell ""
  set instance ""
  set aliases {}
  set inputs {}
  set count 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+(\S+)\s+(\\\S+ |\S+)\s*\($} $line -> cell instance]} {
      set instance [string trimleft [string trimright $instance] \\]
      puts $out $line
      continue
    }
    if {![regexp {^(\s+)\.(\w+)\((.+)\)(,?)$} $line -> indent pin net comma]} {
      if {[regexp {^endmodule} $line]} {
        foreach {wire net} $aliases {
          puts $out "  wire $wire;"
          puts $out "  assign $net = $wire;"
        }
        foreach {wire net} $inputs {
          puts $out "  wire $wire;"
          puts $out "  assign $wire = $net;"
        }
      }
      puts $out $line
      continue
    }

    # Flip-flop outputs
    if {[regexp {^(DFF|SDF)} $cell] && $pin in {Q QN}} {
      set wire "\\eco_q.$instance "
      puts $out "$indent.$pin\($wire\)$comma"
      lappend aliases $wire $net
      incr count
      continue
    }

    # Macro pins but the clocks, bit by bit, most significant first.
    # Outputs become inputs of the comparison, and inputs are compared.
    if {[dict exists $macro_outputs $cell] && ![string match *clk $pin]} {
      if {![regexp {^\{\s*(.*\S)\s*\}$} $net -> items]} {
        set items $net
      }
      set bits [regexp -all -inline {\\\S+ (?:\[\d+\])?|[^\s,\\]+(?: \[\d+\])?} $items]
      set output [expr {$pin in [dict get $macro_outputs $cell]}]
      set wires {}
      set index [llength $bits]
      foreach bit $bits {
        incr index -1
        set bit "[string trim $bit] "
        if {$output} {
          set wire "\\eco_m.$instance.$pin\[$index\] "
          lappend aliases $wire $bit
        } else {
          set wire "\\eco_d.$instance.$pin\[$index\] "
          lappend inputs $wire $bit
        }
        lappend wires $wire
      }
      puts $out "$indent.$pin\(\{ [join $wires {, }] \}\)$comma"
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return $count
}

set old_flops [cut_outputs $old_netlist $work/old.v]
set new_flops [cut_outputs $new_netlist $work/new.v]
if {$old_flops == 0 || $new_flops == 0} {
  fail "no flip-flop output found ($old_flops old, $new_flops new)"
}

# ============================================================================
# Proof
# ============================================================================

set script [open $work/compare.ys w]
foreach lib $slow_libs {
  puts $script "read_liberty -ignore_miss_func -overwrite $lib"
}
puts $script "read_liberty -lib $macro_lib"
puts $script "read_verilog $work/old.v"
puts $script "rename romblon_psf gold"
puts $script "read_verilog $work/new.v"
puts $script "rename romblon_psf gate"
puts $script "flatten gold gate"
puts $script "async2sync gold gate"
puts $script "expose w:eco_q.* w:eco_d.*"
puts $script "expose -input w:eco_m.*"
puts $script "rename -hide gold/* gate/*"
puts $script "opt_clean gold gate"
puts $script "equiv_make gold gate equiv"
puts $script "hierarchy -top equiv"
puts $script "equiv_simple -seq 1"
puts $script "equiv_status"
close $script

if {[catch {exec yosys -q -l $work/compare.log $work/compare.ys > $work/compare.out 2>@1} message]} {
  fail "yosys failed: $message"
}

# ============================================================================
# Unproven registers
# ============================================================================

set log [open $work/compare.log]
set text [read $log]
close $log
if {![regexp {Found (\d+) \$equiv cells in equiv:} $text -> cells]} {
  fail "no equiv_status summary in $work/compare.log"
}
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $text -> proven unproven]} {
  if {![regexp {Equivalence successfully proven} $text]} {
    fail "no proof count in $work/compare.log"
  }
  set proven $cells
  set unproven 0
}

# Ports and macro inputs are not patched by the ECO stage, so a change
# there stops it.
set registers {}
set others {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+Unproven \$equiv \S+: (\S+) (\S+)} $line -> gold gate]} {
    if {[regexp {^\\eco_q\.(.+)_gold$} $gold -> flop]} {
      lappend registers $flop
    } else {
      lappend others $gold
    }
  }
}
if {[llength $registers] + [llength $others] != $unproven} {
  fail "read [expr {[llength $registers] + [llength $others]}] of $unproven unproven points"
}
if {[llength $others] > 0} {
  fail "changed outside the registers: [join $others {, }]"
}
if {[llength $registers] == 0} {
  fail "no register changed"
}

set out [open $output w]
foreach flop [lsort -unique $registers] {
  puts $out $flop
}
close $out
puts "eco_registers: $cells points, $proven proven, [llength $registers] registers changed"
