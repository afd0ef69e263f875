# ============================================================================
# hold_cells_scan_bad.tcl    One extra hold cell on a scan shift path
# ============================================================================

# Run by tests/cases/hold_cells_scan_bad.sh, or alone:
#   HOLD_CASE_IN=build/romblon_psf/7_eco.odb HOLD_CASE_OUT=build/checks/hold_cells_scan_bad/scan_extra.odb \
#     HOLD_CASE_COPY=scan_extra openroad -exit -no_init -threads 2 tests/cases/hold_cells_scan_bad.tcl
# Reads HOLD_CASE_IN and writes HOLD_CASE_OUT with one more HB4xp67 delay
# cell, named hold<N> like the repair's own. HOLD_CASE_COPY picks its place:
#   scan_extra      in front of a scan flop's SI pin that the Q of the flop
#                   ahead of it drives
#   lockup_extra    the same, with a scan_lockup_* latch (DLLx1) between the
#                   delay cell and the SI pin, so that the cell drives the
#                   latch's D pin
#   scan_out_extra  between a scan_out port and its driver
# The input is never written.

set copy $::env(HOLD_CASE_COPY)
if {$copy ni {scan_extra lockup_extra scan_out_extra}} {
  error "HOLD_CASE_COPY is '$copy', not scan_extra, lockup_extra or scan_out_extra"
}

read_db $::env(HOLD_CASE_IN)
set block [ord::get_db_block]

# Next free hold number
set last 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number > $last} {
    set last $number
  }
}
set name hold[expr {$last + 1}]

# ============================================================================
# Target
# ============================================================================

# First driven scan_out port by name, or the first scan flop by name whose
# SI is driven straight from a scan flop Q. The delay cell is placed on the
# port's driver or on the flop.
set target NULL
if {$copy eq "scan_out_extra"} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend ports [list [$bterm getName] $bterm]
    }
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    set net [[lindex $entry 1] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set target [lindex $entry 1]
      set anchor [[$net getFirstOutput] getInst]
      set load [$target getName]
      break
    }
  }
} else {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -index 0 $flops] {
    set si [[lindex $entry 1] findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
      set target $si
      set anchor [$si getInst]
      set load "[$anchor getName]/SI"
      break
    }
  }
}
if {$target eq "NULL"} {
  error "no target for $copy in $::env(HOLD_CASE_IN)"
}

# ============================================================================
# Delay cell
# ============================================================================

set input_net [$target getNet]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] $name]
set output_net [odb::dbNet_create $block ${name}_net]
$target disconnect
$target connect $output_net
[$cell findITerm A] connect $input_net
[$cell findITerm Y] connect $output_net
lassign [$anchor getLocation] x y
$cell setLocation $x $y
$cell setPlacementStatus PLACED

# Lockup latch between the delay cell and the SI pin, on the flop's clock
if {$copy eq "lockup_extra"} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_case]
  set latch_net [odb::dbNet_create $block scan_lockup_case_net]
  $target disconnect
  $target connect $latch_net
  [$latch findITerm D] connect $output_net
  [$latch findITerm Q] connect $latch_net
  [$latch findITerm CLK] connect [[$anchor findITerm CLK] getNet]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set load "scan_lockup_case/D, ahead of $load"
}

puts "Inserted $name on $load, net [$input_net getName]"
file mkdir [file dirname $::env(HOLD_CASE_OUT)]
write_db $::env(HOLD_CASE_OUT)
