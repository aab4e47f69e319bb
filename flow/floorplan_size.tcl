# Outline

read_db $::env(FLOW_RESULTS)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Sum cells and macros, each flip-flop at the size of the scan flip-flop that replaces it
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# Take S as frozen at RTL freeze and report the utilization that this netlist gives over the L.
# Taps are estimated from the tapcell pitch, one tap every 50 um of row and two endcaps a row.
set side $::env(OUTLINE_SIDE)
set grid 0.54
if {abs($side / $grid - round($side / $grid)) > 1e-6} {
  error "outline: S = $side um is not a multiple of two rows ($grid um)"
}
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set rows [expr {2.0 * $side / 0.27}]
set taps [expr {$rows * (1.5 * $side / 50.0 + 2.0)}]
set total [expr {$cell_area + $macro_area + $taps * $tap_area}]

# Draw the L with the notch at the lower left
set square [expr {2.0 * $side}]
set die [format "0 %.3f %.3f %.3f %.3f 0 %.3f 0 %.3f %.3f 0 %.3f" \
  $side $side $side $side $square $square $square $square]

# Keep the core one row inside the outline's bottom and top edges and above the notch's top edge.
# pdngen drops the vias of a rail that would lie half outside the outline, so a row standing on
# one of those edges loses its ground.
set row 0.27
set core [format "0 %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f" \
  [expr {$side + $row}] $side [expr {$side + $row}] $side $row $square $row \
  $square [expr {$square - $row}] [expr {$square - $row}]]

puts [format "outline: %d cells %.1f um2, %d macros %.1f um2, about %.0f taps" \
  $cell_count $cell_area $macro_count $macro_area $taps]
puts [format "outline: S %.2f um, D %.2f um, L area %.1f um2, utilization %.1f%%" \
  $side $square [expr {3.0 * $side * $side}] [expr {100.0 * $total / (3.0 * $side * $side)}]]

set env_file [open $::env(FLOW_OUTLINE) w]
puts $env_file "DIE_AREA='$die'"
puts $env_file "CORE_AREA='$core'"
close $env_file
