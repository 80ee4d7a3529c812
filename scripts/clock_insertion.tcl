# Clock insertion delay and skew at the registers, by group, in one mode and corner
proc fail {message} {
  puts "CLOCK INSERTION FAIL: $message"
  exit 1
}

foreach name {DB SDC LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

read_db $::env(DB)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
}

# Groups: the lanes' clock pins, the registers behind each link clock mux, the rest; the
# PHY's clock pins are where the link clocks start
proc group_of {pin path} {
  set name [get_full_name $pin]
  if {[string match u_phy/* $name]} {
    return ""
  }
  if {[string match u_lane_* $name]} {
    return lanes
  }
  foreach step [$path pins] {
    switch -glob -- [get_full_name $step] {
      u_tx_clock_mux/* { return link_tx }
      u_rx_clock_mux/* { return link_rx }
    }
  }
  return core
}

# Rising edge at the clock pins, with timing brought up to date first
report_worst_slack -max
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} continue
  set group [group_of $pin $path]
  if {$group ne ""} {
    dict lappend arrivals $group [sta::time_sta_ui [$path arrival]]
  }
}
if {![dict size $arrivals]} {
  fail "no clock arrival at any register"
}

puts [format "%-8s %7s %8s %8s %8s %8s" group pins min mean max skew]
dict for {group times} $arrivals {
  set sorted [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "%-8s %7d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $low \
          [expr {$sum / [llength $times]}] $high [expr {$high - $low}]]
}

# PHY interface
# The receive window's setup and hold at the PHY's data pins, and the transmit checks at its
# inputs, in this mode and corner
foreach {name query} [list receive [list -through [get_pins u_phy/rx_data*]] transmit [list -to [get_pins u_phy/tx_data*]]] {
  set line [format "PHY %-9s" $name]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths {*}$query -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      append line "  $check none"
      continue
    }
    append line [format "  %s %7.3f" $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
  }
  puts $line
}
