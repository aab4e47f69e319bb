# Hand-off views

# Read the libraries of the corner and the routed database
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source $platform/setRC.tcl

set step $::env(VIEWS_STEP)
if {$step ni {layout model sdc}} {
  error "views: VIEWS_STEP must be layout, model or sdc, not $step"
}
set block [ord::get_db_block]
set design [$block getName]
set out $::env(VIEWS_OUT)

# Stop on an output that was not written or came out empty
proc check_view {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file was not written"
  }
  puts "views: wrote $file ([file size $file] bytes)"
}

# Write the abstract
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  check_view $out/$design.lef

  # Cut the notch of the L outline out of the obstructions. The writer obstructs the bounding
  # box of every occupied layer, which would close the notch to the parent's routing. The die
  # polygon is sliced into one rectangle per band between its corner heights.
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set corners [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [$point x] [$point y]]
  }
  lappend points [lindex $points 0]
  set edges {}
  set levels {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    lappend levels $y0
    if {$x0 == $x1 && $y0 != $y1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set levels [lsort -integer -unique $levels]
  set rects {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low <= $bottom && $high >= $top} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [format "     RECT  %.10g %.10g %.10g %.10g ;" [expr {$left / $micron}] \
        [expr {$bottom / $micron}] [expr {$right / $micron}] [expr {$top / $micron}]]
    }
  }
  puts "views: outline of the obstructions, [llength $rects] rectangles"

  # Replace the obstruction of every layer with the outline
  set file [open $out/$design.lef]
  set lef [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions]} {
    error "views: $out/$design.lef has no obstructions"
  }
  set section ""
  foreach layer [regexp -all -inline {LAYER \S+ ;} $obstructions] {
    append section "    $layer\n[join $rects \n]\n"
  }
  set lef [string map [list $obstructions [string trimright $section \n]] $lef]
  set file [open $out/$design.lef w]
  puts -nonewline $file $lef
  close $file
  check_view $out/$design.lef

  # Write the netlist without filler, tap and decap cells
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$design.v
  check_view $out/$design.v
  exit
}

# Leave out the port drive and load of the constraints when the timing model is written. The
# model would otherwise carry the clock port's driving cell in every arc, about 25 ps.
if {$step eq "model"} {
  proc set_driving_cell {args} {
    puts "views: set_driving_cell left out of the model"
  }
  proc set_load {args} {
    puts "views: set_load left out of the model"
  }
}

# Read the extracted wires, then the constraints with the tree built, so that each port budget
# counts from this layout's clock arrivals
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the timing model of one corner
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  check_view $out/${design}_$corner.lib
}

# Write the constraints of one mode
if {$step eq "sdc"} {
  set mode $::env(MODE_NAME)
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  check_view $out/${design}_$mode.sdc
}
