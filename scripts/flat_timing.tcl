set corner $::env(D2C_CORNER)
set mode $::env(D2C_MODE)
set out $::env(D2C_OUT)
set top_spef $::env(D2C_TOP_SPEF)
set lane_spef $::env(D2C_LANE_SPEF)

# DESIGN
# The kit's SIMPLE libraries give timing groups on output pins, which sta reports once a group.
suppress_msg 1212
foreach lib $::env(D2C_LIBS) { read_liberty $lib }
foreach netlist $::env(D2C_NETLISTS) { read_verilog $netlist }
link_design d2c_top

set lanes [lsort [lmap cell [get_cells -filter "ref_name == d2c_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 6} {
  puts "flat_timing: ERROR: [llength $lanes] lanes linked, expected 6"
  exit 1
}

# PARASITICS
read_spef $top_spef
foreach lane $lanes { read_spef -path $lane $lane_spef }

# CONSTRAINTS
# The SDC's port delays count from the mean register arrival, which needs propagated clocks. Its set_load is read
# after the top's SPEF, so that SPEF is read again to time the port nets with both.
set ::clock_tree_built 1
read_sdc $::env(D2C_SDC)
set_propagated_clock [all_clocks]
read_spef $top_spef

# ANNOTATION
# Each level's SPEF stops at the lane's pins, so a net that crosses them is annotated only in part, and a driver
# whose net crosses them may show no network of its own. A driver that has loads and stays within one level must
# be annotated.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set report [open $out/annotation.rpt]
set section ""
set counts {unannotated 0 partial 0 boundary 0 unloaded 0 missing 0}
set missing {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [lindex $kind 0]
    dict set counts [expr {$section eq "unannotated" ? "unannotated" : "partial"}] $count
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "flat_timing: ERROR: unannotated driver $name is not in the design"
    exit 1
  }
  set loads 0
  set crosses 0
  if {[$pin net] eq "NULL"} {
    dict incr counts unloaded
    continue
  }
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} { set crosses 1 }
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
  }
  $pins finish
  if {$crosses} {
    dict incr counts boundary
  } elseif {!$loads} {
    dict incr counts unloaded
  } else {
    dict incr counts missing
    lappend missing $name
  }
}
close $report
if {$section eq ""} {
  puts "flat_timing: ERROR: the annotation report in $out/annotation.rpt has no count"
  exit 1
}
puts [format "flat_timing: ANNOTATION %s %s unannotated %d (no load %d, at a lane pin %d, missing %d), partial %d" \
  $corner $mode [dict get $counts unannotated] [dict get $counts unloaded] [dict get $counts boundary] \
  [dict get $counts missing] [dict get $counts partial]]
if {[llength $missing]} {
  puts "flat_timing: ERROR: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
  exit 1
}

# SLACK
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
check_setup -verbose > $out/check_setup.rpt
puts [format "flat_timing: RESULT %s %s setup_wns %.1f setup_tns %.1f hold_worst %.1f" $corner $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# CLOCK ARRIVALS
# One line a register or macro clock pin, with the early and late arrival of the rising edge.
if {$mode eq "func"} {
  set arrivals [open $out/arrivals.tsv w]
  puts $arrivals "clock\tpart\tkind\tpin\tearly\tlate"
  foreach clock {clk ring_clk} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      set part [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "top"}]
      set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
      puts $arrivals [join [list $clock $part $kind $name [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]] "\t"]
    }
  }
  close $arrivals
}
puts "flat_timing: DONE"
