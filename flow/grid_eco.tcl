# Upper grid ECO

# Rebuild the grid with M8 and M9 straps of 2.0 um at a 5.4 um pitch in place of 1.6 um at 21.6 um.
# With the straps of the floorplan, fed under bumps 43.2 um apart, the static drop at SS was 8.7% on
# VDD and 11.8% on VSS (r04), and 3.0% and 3.7% even with every M9 pin fed, worst at the replay
# buffers. M8 and M9 carry no signal, so the routed wires stay as they are. The grid is taken from
# flow/pdn.tcl with only the two strap lines replaced.
read_db $::env(GRID_IN_ODB)

set file [open $::env(FLOW_SCRIPTS)/pdn.tcl]
set grid [read $file]
close $file
set replaced [regsub -all -line {^add_pdn_stripe -grid core -layer (M8|M9) .*$} $grid \
  {add_pdn_stripe -grid core -layer \1 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 1.0} grid]
if {$replaced != 2} {
  error "grid: expected the M8 and M9 strap lines in pdn.tcl, found $replaced"
}
eval $grid

# Remove the old grid and build the new one
pdngen -ripup
pdngen
source $::env(FLOW_SCRIPTS)/pdn_pins.tcl
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(GRID_OUT_ODB)
