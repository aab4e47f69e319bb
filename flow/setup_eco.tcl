# Setup ECO on the routed block

set step $::env(ECO_STEP)
if {$step ni {pick hold}} {
  error "eco: ECO_STEP must be pick or hold, not $step"
}

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Extract the routed wires once, at the slow corner's step, and read the same SPEF at the fast one.
# Extraction rewrites the wires of its session's database, so flow/eco_apply.tcl makes the kept
# swaps on the routed database as read.
if {$step eq "pick"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  set twin [regsub {_(L|R)$} $name _SL]
  if {$twin eq $name} {
    return NULL
  }
  return [$::db findMaster $twin]
}

proc read_swaps {} {
  set file [open $::env(ECO_SWAPS)]
  set swaps [read $file]
  close $file
  return $swaps
}

proc write_swaps {swaps} {
  set file [open $::env(ECO_SWAPS) w]
  puts $file $swaps
  close $file
}

# Pick the launching flip-flop and the logic cells of every path under the target at the slow corner.
# Clock gates, lockup latches and the HB hold delay cells keep their Vt, so that the tree and hold
# repair stand.
if {$step eq "pick"} {
  set target $::env(SETUP_ECO_TARGET)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set swaps {}
  for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    set count 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [$inst getMaster]
          if {[string match HB* [$master getName]] || [string match ICG* [$master getName]] \
                || [string match DLL* [$master getName]]} {
            continue
          }
          set twin [slvt_twin $inst]
          if {$twin ne "NULL"} {
            lappend swaps [$inst getName] [$twin getName]
            $inst swapMaster $twin
            incr count
          }
        }
      }
    }
    puts "eco: round $round, [llength $paths] endpoints under $target ps, $count cells swapped to SLVT"
    if {$count == 0} {
      break
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -digits 1
  write_swaps $swaps
  exit
}

# Make the picked swaps at the fast corner and take back each one whose cell now carries a hold path
# under the floor, in this session's mode
set floor $::env(HOLD_ECO_FLOOR)
set picked {}
foreach {name faster} [read_swaps] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  dict set picked $name [list [[$inst getMaster] getName] $faster]
}
report_worst_slack -min -digits 1
dict for {name masters} $picked {
  [$block findInst $name] swapMaster [$db findMaster [lindex $masters 1]]
}
report_worst_slack -min -digits 1
for {set round 1} {$round <= 6} {incr round} {
  set reverted 0
  dict for {name masters} $picked {
    set inst [$block findInst $name]
    set worst 1e6
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
        set worst [expr {min($worst, $slack)}]
      }
    }
    if {$worst < $floor} {
      $inst swapMaster [$db findMaster [lindex $masters 0]]
      dict unset picked $name
      incr reverted
    }
  }
  puts "eco: $::env(MODE_NAME) round $round, $reverted swaps taken back for hold under $floor ps"
  if {$reverted == 0} {
    break
  }
}
report_worst_slack -min -digits 1
set swaps {}
dict for {name masters} $picked {
  lappend swaps $name [lindex $masters 1]
}
write_swaps $swaps
puts "eco: $::env(MODE_NAME), [dict size $picked] swaps kept"
