# Gray pointer bus skew and delay

set check_name gray-skew
source [file join [file dirname [info script]] slow_corner.tcl]
if {$mode ne "func"} {
  error "the Gray buses are timed in the func mode, not in $mode"
}

set skew_limit 300.0
set delay_limit 833.0

# Buses: name, launching clock, capturing clock, RTL width, first-stage cells
set stage {[./]u_sync[./]first_stage}
set buses {}
foreach lane {0 1 2 3} {
  lappend buses [list lane${lane}_write rx_clk$lane core_clk 4 \
    [format {g_lane_rx\[%d\][./]u_lane_rx[./]u_write_sync[./]g_bit\[(\d+)\]%s} $lane $stage]]
}
lappend buses [list tx_fifo_write core_clk tx_clk 6 [format {u_tx_fifo[./]u_write_sync[./]g_bit\[(\d+)\]%s} $stage]]
lappend buses [list tx_fifo_read tx_clk core_clk 4 [format {u_tx_fifo[./]u_read_sync[./]g_bit\[(\d+)\]%s} $stage]]

set first_stages [get_cells -hierarchical *first_stage*]
puts "gray-skew: [llength $first_stages] synchronizer first stages in the netlist"

set bit_file [open $::env(CHECK_OUT)/gray_skew_bits_$corner.csv w]
puts $bit_file "corner,bus,bit,launch_flop,capture_flop,launch_clock,capture_clock,arrival_ps,launch_latency_ps"
set bus_file [open $::env(CHECK_OUT)/gray_skew_$corner.csv w]
puts $bus_file "corner,bus,launch_clock,capture_clock,bits,rtl_bits,min_arrival_ps,max_arrival_ps,skew_ps,skew_limit_ps,delay_limit_ps,parasitics,result"

set rows {}
set misses 0
set broken 0
foreach bus $buses {
  lassign $bus name launch_clock capture_clock width pattern
  set arrivals {}
  set bits {}

  # Time each bit from the launching clock pin to the first stage's D, as the set_max_delay
  # -ignore_clock_latency does, so the launch latency is left out
  foreach cell $first_stages {
    if {![regexp "^$pattern" [get_full_name $cell] -> bit]} {
      continue
    }
    set data_pin [get_pins -of_objects $cell -filter "direction == input && name == D"]
    set ends [find_timing_paths -path_delay max -to $data_pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
      puts "gray-skew: $name bit $bit has no set_max_delay path to [get_full_name $data_pin]"
      incr broken
      continue
    }
    set path_end [lindex $ends 0]
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    if {$start_clock ne $launch_clock || $end_clock ne $capture_clock} {
      puts "gray-skew: $name bit $bit is timed from $start_clock to $end_clock"
      incr broken
      continue
    }
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set latency [expr {[sta::time_sta_ui [[$path_end path] arrival]] - $arrival}]
    set launch_flop [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    puts [format "gray-skew: %-14s bit %d %8.1f ps from %s" $name $bit $arrival $launch_flop]
    puts $bit_file [format "%s,%s,%d,%s,%s,%s,%s,%.1f,%.1f" $corner $name $bit $launch_flop [get_full_name $cell] \
      $start_clock $end_clock $arrival $latency]
    lappend arrivals $arrival
    lappend bits $bit
  }

  # Bits that synthesis removed have no first stage, and are named here
  set missing {}
  for {set bit 0} {$bit < $width} {incr bit} {
    if {[lsearch -exact $bits $bit] < 0} {
      lappend missing $bit
    }
  }
  if {[llength $missing]} {
    puts "gray-skew: note: $name bits [join $missing {, }] have no first stage in the netlist"
  }
  if {[llength $arrivals] == 0} {
    puts "gray-skew: $name has no first stage in the netlist"
    incr broken
    continue
  }

  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set skew [expr {$high - $low}]
  set result [expr {$skew <= $skew_limit && $high <= $delay_limit ? "pass" : "FAIL"}]
  if {$result ne "pass"} {
    incr misses
  }
  lappend rows [list $name $launch_clock $capture_clock [llength $arrivals] $width $low $high $skew $result]
  puts $bus_file [format "%s,%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%.0f,%.0f,%s,%s" $corner $name $launch_clock $capture_clock \
    [llength $arrivals] $width $low $high $skew $skew_limit $delay_limit $parasitics $result]
}
close $bit_file
close $bus_file

# Print the table
puts ""
puts "Gray pointer buses, $corner_label, parasitics $parasitics"
puts [format "%-14s %-9s %-9s %5s %9s %9s %9s  %s" Bus Launch Capture Bits "Min (ps)" "Max (ps)" "Skew (ps)" Result]
foreach row $rows {
  lassign $row name launch_clock capture_clock count width low high skew result
  puts [format "%-14s %-9s %-9s %2d/%-2d %9.1f %9.1f %9.1f  %s" $name $launch_clock $capture_clock \
    $count $width $low $high $skew $result]
}
puts "Limits: skew $skew_limit ps, delay $delay_limit ps"
puts "gray-skew: table in $::env(CHECK_OUT)/gray_skew_$corner.csv, every bit in gray_skew_bits_$corner.csv"

if {$broken} {
  puts "gray-skew: FAIL at the $corner corner, $broken buses or bits could not be measured"
  exit 2
}
if {$misses} {
  puts "gray-skew: FAIL at the $corner corner, $misses of [llength $rows] buses miss their limits"
  exit 1
}
puts "gray-skew: pass at the $corner corner, all [llength $rows] buses within limits"
