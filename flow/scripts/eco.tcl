source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(D2C_ECO_INPUT)] 5_route.sdc
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/[file tail $::env(D2C_ECO_OUTPUT)]

# PARASITICS
# Extraction runs in a session of its own, since extract_parasitics drops the router's patches from the wires it
# reads, and a database written after it breaks the minimum-area rules in thousands of places. Each corner reads the
# SPEF on its own. Read once for all corners, the fast corner's hold was a few ps off the sign-off's.
proc extract_corners {name database} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/$name.log
  if {![file exists $spef]} {
    utl::error FLW 967 "extraction of $database wrote no SPEF, see $::env(LOG_DIR)/$name.log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 961 [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [expr {$setup * 1e12}] \
    [expr {$hold * 1e12}]]
  return [expr {$setup < 0 || $hold < 0}]
}

# Slew and capacitance violators at every corner, as a list of {kind corner pin value limit}. The timer gives only
# counts to Tcl, so its report is read line by line: a line of another form, or a pin count other than the timer's
# own, stops the stage.
proc electrical_violators {} {
  set found {}
  set pins {slew {} capacitance {}}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -max_capacitance -violators -corner $corner} error]
    set text [sta::redirect_string_end]
    if {$failed} {
      utl::error FLW 943 "report_check_types failed at the $corner corner: $error"
    }
    set kind ""
    foreach line [split $text \n] {
      if {[regexp {^\s*$|^Pin\s+Limit\s+(Slew|Cap)\s+Slack$|^-+$} $line]} continue
      if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
      set parsed [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin limit value]
      if {$kind eq "" || !$parsed} {
        utl::error FLW 944 "unparsed line in the $corner corner's slew and capacitance report: '$line'"
      }
      lappend found [list $kind $corner $pin $value $limit]
      dict set pins $kind $pin 1
    }
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {[dict size [dict get $pins $kind]] != $count} {
      utl::error FLW 945 "the reports list [dict size [dict get $pins $kind]] pins over their $kind limit, the timer\
        counts $count"
    }
  }
  return $found
}

# CLOCK SLEW
# Sign-off holds the clock pins of registers to 60 ps of slew at every corner, which no Liberty or SDC limit of the
# flow states. In run 030 two BUFx12 leaves of the top gave 67.5 ps at TT and 73.5 ps at SS at registers 50 to
# 110 um from them, while their own outputs switched in 15 to 21 ps: the slew comes from the wire, and a BUFx24 in
# SLVT still left 64 ps at TT. Where the level sets D2C_ECO_CLOCK_SLEW (ps), the registers over it at the slow corner,
# which gives the greatest clock slews, are moved behind a new BUFx12 at their centroid, one buffer a net. The
# port-register step's delay buffers are left alone, since their delay was chosen for port skew, and behind BUFx4
# the slew falls further from SS to TT (67.6 to 55.6 ps in run 030).
proc clock_slew_violators {} {
  if {![info exists ::env(D2C_ECO_CLOCK_SLEW)] || $::env(D2C_ECO_CLOCK_SLEW) <= 0} { return {} }
  set limit $::env(D2C_ECO_CLOCK_SLEW)
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 1039 "no slew at clock pin [get_full_name $pin]"
    }
    if {$slew <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match port_clock_delay_* [get_name [get_cells -of_objects $driver]]]} {
      continue
    }
    lappend found [list [get_full_name $pin] $slew [sta::sta_to_db_pin $pin]]
  }
  return $found
}

proc report_electrical {found} {
  foreach kind {slew capacitance} {
    foreach corner $::env(CORNERS) {
      set count 0
      set worst ""
      foreach item $found {
        lassign $item item_kind item_corner pin value limit
        if {$item_kind ne $kind || $item_corner ne $corner} continue
        incr count
        if {$worst eq "" || $value - $limit > [lindex $worst 1] - [lindex $worst 2]} {
          set worst [list $pin $value $limit]
        }
      }
      if {$count} {
        utl::info FLW 946 "$count pins over their $kind limit at the $corner corner, worst [lindex $worst 0]\
          ([lindex $worst 1] against [lindex $worst 2])"
      } else {
        utl::info FLW 946 "no pin over its $kind limit at the $corner corner"
      }
    }
  }
}

set_propagated_clock [all_clocks]
extract_corners 5_4_eco_before $::env(RESULTS_DIR)/[file tail $::env(D2C_ECO_INPUT)]
report_tns
report_wns
report_worst_slack -min
set electrical [electrical_violators]
report_electrical $electrical

# PORT REGISTER SKEW
# Sign-off holds every register on a port path within 5% of the period of its clock's mean register arrival. The
# lane's tree left the end of scan chain 1 51.7 ps early (run 016), with its whole gated branch, and the clock buffer
# ahead of it could not be added without a reroute. A port register of clk more than 45 ps from the mean at the slow
# corner therefore gets the buffer that drives its clock pin in the next slower Vt flavour, or the next faster one if
# it is late. The flavours share one layout apart from the implant, so every wire stays. The registers are taken in
# func, with scan_en and test_mode held at 0, and a register counts when a path from an input port with an input
# delay against clk ends on it or its output reaches an output port with an output delay against clk. Ports with no
# budget, such as rst_n behind its set_max_delay, are left out, as sign-off leaves them out.
set skew_corner [lindex $::env(CORNERS) 0]
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
# A port that the level's own SDC already holds keeps its value afterwards.
set stream [open $::env(RESULTS_DIR)/5_route.sdc]
set sdc_text [read $stream]
close $stream
set held {}
foreach name {scan_en test_mode} {
  if {![llength [get_ports -quiet $name]]} continue
  if {[regexp "set_case_analysis \[01\] \\\[get_ports \\{$name\\}\\\]" $sdc_text]} continue
  set_case_analysis 0 [get_ports $name]
  lappend held $name
}
# The ports with a budget against clk, as the level's SDC writes them, one set_input_delay or set_output_delay a line.
set budgeted {set_input_delay {} set_output_delay {}}
foreach line [split $sdc_text "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^(set_input_delay|set_output_delay) .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line \
        -> command clock names]} {
    utl::error FLW 1030 "unparsed line in 5_route.sdc: '$line'"
  }
  if {$clock ne "clk"} continue
  foreach name $names {
    if {![regexp {^(clk|ring_clk|scan_en|test_mode)$} $name]} { dict lappend budgeted $command $name }
  }
}
set inputs {}
set outputs {}
foreach {command list_name} {set_input_delay inputs set_output_delay outputs} {
  set names [lsort -unique [dict get $budgeted $command]]
  if {![llength $names]} {
    utl::error FLW 1019 "5_route.sdc has no $command against clk"
  }
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      utl::error FLW 1019 "5_route.sdc gives $name a $command, and the design has [llength $port] ports of that name"
    }
    lappend $list_name $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
foreach port $outputs {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
  }
}
utl::info FLW 1020 "[llength $inputs] inputs and [llength $outputs] outputs have a budget against clk"
foreach name $held {
  unset_case_analysis [get_ports $name]
}

set slower {SL L L R}
set faster {R L L SL}
set skew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  lassign [::clock_arrival::measure clk] - latencies means
  if {![dict exists $means $skew_corner]} {
    utl::error FLW 1014 "no mean clk arrival at the $skew_corner corner"
  }
  set mean [dict get $means $skew_corner]
  set worst 0
  set worst_name ""
  set changed 0
  set counted 0
  dict for {pin corners} $latencies {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $name]} continue
    incr counted
    set offset [expr {([dict get $corners $skew_corner] - $mean) * 1e12}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) <= 45} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF\S+)_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName] -> cell flavour]} {
      utl::warn FLW 1015 [format "port register %s is %+.1f ps from the mean, and its clock driver is no buffer" \
        $name $offset]
      continue
    }
    set table [expr {$offset < 0 ? $slower : $faster}]
    if {![dict exists $table $flavour] || [dict get $table $flavour] eq $flavour} continue
    set target [get_lib_cells -quiet */${cell}_ASAP7_75t_[dict get $table $flavour]]
    if {![llength $target]} continue
    utl::info FLW 1016 [format "%s: %+.1f ps from the mean, clock driver %s moved from %s to %s" $name $offset \
      [$driver getName] $flavour [dict get $table $flavour]]
    replace_cell [$driver getName] [lindex $target 0]
    incr skew_swaps
    incr changed
  }
  utl::info FLW 1017 [format "%d port registers of clk, worst %+.1f ps from the mean at %s (%s)" \
    $counted $worst $skew_corner $worst_name]
  if {!$changed} break
}
utl::info FLW 1018 "$skew_swaps clock drivers moved to another Vt flavour for port skew"

# LANE CLOCK ARRIVAL
# The tree times the top's trunk as a lone wire, but the trunk is routed among signal wires and lands about 20 ps later
# than aimed, while the lanes' branch runs alone and lands on its aim. Each lane more than 10 ps from the top's mean
# register arrival at the slow corner has its branch buffers slowed one Vt flavour at a time, nearest the lane first,
# which keeps every wire. A buffer shared with other lanes moves only when all of them are off the same way. Both means
# use the latest arrival, as the lane's insertion file does.
set lane_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "d2c_lane"} { lappend lane_insts $inst }
}
if {[info exists ::env(D2C_LANE_VIEWS)] && ![llength $lane_insts]} {
  utl::error FLW 1028 "the level reads lane views, and no instance of d2c_lane is in its database"
}
set lane_swaps 0
if {[llength $lane_insts]} {
  # {corner ps}: the clk insertion delay that the lane's views give.
  set insertion {}
  foreach corner $::env(CORNERS) {
    set file $::env(D2C_LANE_VIEWS)/d2c_lane_$corner.clock
    if {![file exists $file]} {
      utl::error FLW 1021 "the lane's clock insertion file $file is missing"
    }
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[lindex $line 0] eq "clk"} { dict set insertion $corner [lindex $line 2] }
    }
    close $stream
    if {![dict exists $insertion $corner] || ![string is double -strict [dict get $insertion $corner]]} {
      utl::error FLW 1031 "no clk insertion delay in $file"
    }
  }
  # {corner ps}: the latest rising arrival at a pin at each corner.
  proc latest_arrival {pin} {
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      lassign $key clock corner
      if {$clock eq "clk"} { dict set found $corner [expr {$time * 1e12}] }
    }
    return $found
  }
  # {corner {lane offset_ps}}: each lane's mean register arrival less the level's own mean, at each corner.
  proc lane_offsets {lane_insts insertion} {
    set register_pins [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
    set sums {}
    foreach pin $register_pins {
      dict for {corner time} [latest_arrival $pin] { dict lappend sums $corner $time }
    }
    set offsets {}
    dict for {corner times} $sums {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      foreach inst $lane_insts {
        set pin [get_pins [$inst getName]/clk]
        set arrival [latest_arrival $pin]
        if {![dict exists $arrival $corner]} {
          utl::error FLW 1032 "[$inst getName]/clk has no clk arrival at the $corner corner"
        }
        dict set offsets $corner [$inst getName] \
          [expr {[dict get $arrival $corner] + [dict get $insertion $corner] - $mean}]
      }
    }
    return $offsets
  }
  # The buffers from each lane's clk pin up to the clk port, nearest the lane first.
  set branch {}
  set below {}
  foreach inst $lane_insts {
    set net [[$inst findITerm clk] getNet]
    set buffers {}
    for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        utl::error FLW 1022 "[$inst getName]/clk is reached through [expr {$driver eq "" ? "no driver" : \
          [[$driver getMaster] getName]}], not buffers alone from the clk port"
      }
      lappend buffers [$driver getName]
      dict lappend below [$driver getName] [$inst getName]
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
      utl::error FLW 1033 "[$inst getName]/clk does not trace back to the clk port"
    }
    dict set branch [$inst getName] $buffers
  }

  # Branch buffers must drive nothing but other branch buffers and lane clock pins.
  dict for {buffer lanes_below} $below {
    foreach iterm [[[[$block findInst $buffer] findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $below [$load getName]] || [[$load getMaster] getName] eq "d2c_lane"} continue
      utl::error FLW 1029 "lane branch buffer $buffer also drives [$load getName], which is no lane and no branch buffer"
    }
  }
  set done {}
  for {set round 0} {$round < 40} {incr round} {
    set offsets [dict get [lane_offsets $lane_insts $insertion] $skew_corner]
    set worst ""
    dict for {name offset} $offsets {
      if {abs($offset) <= 10 || [dict exists $done $name]} continue
      if {$worst eq "" || abs($offset) > abs([dict get $offsets $worst])} { set worst $name }
    }
    if {$worst eq ""} break
    set offset [dict get $offsets $worst]
    set table [expr {$offset < 0 ? $slower : $faster}]
    set moved ""
    foreach buffer [dict get $branch $worst] {
      set inst [$block findInst $buffer]
      if {![regexp {^(BUF\S+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> cell flavour]} continue
      if {![dict exists $table $flavour] || [dict get $table $flavour] eq $flavour} continue
      set agreed 1
      foreach other [dict get $below $buffer] {
        set other_offset [dict get $offsets $other]
        if {abs($other_offset) <= 10 || ($other_offset < 0) != ($offset < 0)} { set agreed 0 }
      }
      if {!$agreed} continue
      set target [get_lib_cells -quiet */${cell}_ASAP7_75t_[dict get $table $flavour]]
      if {![llength $target]} continue
      replace_cell $buffer [lindex $target 0]
      set moved [list $buffer $flavour [dict get $table $flavour]]
      break
    }
    if {$moved eq ""} {
      utl::warn FLW 1023 [format "%s is %+.1f ps from the mean at %s, and no buffer of its branch can move" $worst \
        $offset $skew_corner]
      dict set done $worst 1
      continue
    }
    incr lane_swaps
    utl::info FLW 1024 [format "%s: %+.1f ps from the mean at %s, branch buffer %s moved from %s to %s" $worst \
      $offset $skew_corner {*}$moved]
  }
  utl::info FLW 1026 "$lane_swaps lane branch buffers moved to another Vt flavour for clock arrival"

  # The lanes must end within the specification's 30 ps at every corner.
  proc lane_offset_limit {lane_insts insertion} {
    set over {}
    dict for {corner offsets} [lane_offsets $lane_insts $insertion] {
      utl::info FLW 1025 [format "lanes' mean clk arrival from the level's mean at %s: %s" $corner \
        [join [lmap {name offset} $offsets {format "%s %+.1f ps" $name $offset}] ", "]]
      dict for {name offset} $offsets {
        if {abs($offset) > 30} { lappend over [format "%s %+.1f ps at %s" $name $offset $corner] }
      }
    }
    if {[llength $over]} {
      utl::error FLW 1027 "lanes more than 30 ps from the level's mean clk arrival: [join $over {, }]"
    }
  }
  lane_offset_limit $lane_insts $insertion
}

# TREE BUFFERS ON UNFED RAILS
# The M2 rails take the supply from the M5 straps every 5.4 um, but a rail on the edge of a macro's halo and the end
# of a row beside a macro reach the next strap only along the rails. In run 030 a BUFx12 of the tree on the rail below
# two abutting SRAMs, 18 um from the nearest strap via, drew VSS down by 0.70%, and one at a row end beside the ray
# grid's SRAM, 3 um from its via, drew VDD down by 0.54%, where 0.5% is allowed. A tree buffer whose centre lies more
# than half a strap pitch from the nearest via on either of its rails moves to the nearest site that is centred on a
# via pair of its rails (the VDD and VSS straps stand 0.19 um apart), an even number of rows away so that it keeps
# its orientation. The step runs where the level sets
# D2C_ECO_RAIL to 1.
proc rail_vias {block} {
  set vias {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match VIA23* [$via getName]]} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend vias $y $x
      }
    }
  }
  return $vias
}

proc rail_key {vias y} {
  foreach key [dict keys $vias] {
    if {abs($key - $y) <= 2} { return $key }
  }
  return ""
}

proc nearest_via {vias y x} {
  set key [rail_key $vias $y]
  if {$key eq ""} { return 1e12 }
  set best 1e12
  foreach via [dict get $vias $key] {
    set distance [expr {abs($via - $x)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

set rail_moves {}
if {[info exists ::env(D2C_ECO_RAIL)] && $::env(D2C_ECO_RAIL)} {
  set dbu [$block getDbUnitsPerMicron]
  set half_pitch [expr {round(2.7 * $dbu)}]
  set tolerance [expr {round(0.05 * $dbu)}]
  set pair [expr {round(0.2 * $dbu)}]
  set vias [rail_vias $block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set far [expr {max([nearest_via $vias [$box yMin] $centre], [nearest_via $vias [$box yMax] $centre])}]
    if {$far <= $half_pitch + $tolerance} continue
    set best {}
    for {set step -10} {$step <= 10} {incr step 2} {
      set bottom [expr {[$box yMin] + $step * $row_height}]
      set top [expr {$bottom + $row_height}]
      set key [rail_key $vias $bottom]
      if {$key eq "" || [rail_key $vias $top] eq ""} continue
      foreach via [dict get $vias $key] {
        if {[nearest_via $vias $top $via] > $pair} continue
        set cost [expr {abs($via - $centre) + abs($bottom - [$box yMin])}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost [expr {$via + $pair / 2 - ([$box xMax] - [$box xMin]) / 2}] $bottom]
        }
      }
    }
    if {![llength $best]} {
      utl::warn FLW 1038 "no site on a fed rail within ten rows of tree buffer [$inst getName]"
      continue
    }
    lappend rail_moves $inst [lindex $best 1] [lindex $best 2] $far
  }
}

set clock_slews [clock_slew_violators]
if {!$skew_swaps && !$lane_swaps && ![violations] && ![llength $electrical] && ![llength $rail_moves] &&
    ![llength $clock_slews]} {
  utl::info FLW 962 "no violation at either corner, the routed database is kept as it is"
  write_db $output
  exit
}

# SNAPSHOT
# Nets whose pins change and cells that move or change size are the ones rerouted. A cell moved to another Vt
# flavour keeps its footprint and its pins' shapes, so its nets keep their wires.
proc snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  set places {}
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $footprint]
  }
  return [list $nets $places]
}
lassign [snapshot $block] nets_before places_before

# REPAIR
# The resizer's own repair_timing stopped here in RSZ-0074 (it rebuilds each changed net's parasitics from global
# routes, and a routed database's routes no longer reach every pin), so the edits are made by hand with the extracted
# parasitics kept: setup by moving the cells of each failing path to the SLVT flavour, whose layout differs only in its
# implant, slew and capacitance by stronger drivers, and hold by a buffer ahead of each failing endpoint.
set corners $::env(CORNERS)
set slow [lindex $corners 0]
set fast [lindex $corners end]
set dbu [$block getDbUnitsPerMicron]

# Path ends go stale at the timer's next update, so each one is read out as names before anything else is asked.
# Slack limits are in the SDC's unit (ps).
proc failing_paths {delay corner limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set cells {}
    set path [$path_end path]
    if {$path ne "NULL"} {
      foreach pin [$path pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
      }
    }
    lappend found [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $cells]
  }
  return $found
}

# SETUP
# A cell on a short path as well gets faster there too: on the lane, twelve swaps took hold from +7.8 to -10.8 ps.
# Only cells whose outputs keep 20 ps of hold at FF are swapped.
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  set candidates {}
  foreach found [failing_paths max $slow 0] {
    foreach inst [lindex $found 2] {
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} flavour]} continue
      set cells [get_lib_cells -quiet */$flavour]
      if {![llength $cells]} continue
      lappend candidates $inst [lindex $cells 0]
    }
  }
  foreach {inst cell} $candidates {
    set hold 1e6
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
    }
    if {$hold < 20} continue
    replace_cell [$inst getName] $cell
    incr changed
  }
  if {!$changed} break
  incr swapped $changed
}
utl::info FLW 964 "$swapped cells moved to SLVT for setup"

# GLOBAL ROUTE SESSION
# The Vt swaps above are made outside any global-route session. Made inside one, the incremental route took the
# swapped clock buffer's nets as changed and left two clock nets open. The session is opened only when cells change
# size or buffers go in, and fill is taken out so that they find room.
set session 0
proc open_session {} {
  global session
  if {$session} return
  remove_fillers
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route
  global_route -start_incremental
  set session 1
}

# The tree buffers found above move inside the session, so that legalization and the reroute take them with the rest.
if {[llength $rail_moves]} {
  open_session
  set moved {}
  foreach {inst x y far} $rail_moves {
    lassign [$inst getLocation] x0 y0
    $inst setLocation $x $y
    lappend moved [format "%s %.2f um from its via, moved by %.2f, %.2f um" [$inst getName] [expr {$far / double($dbu)}] \
      [expr {($x - $x0) / double($dbu)}] [expr {($y - $y0) / double($dbu)}]]
  }
  utl::info FLW 1037 "[llength $moved] tree buffers moved onto fed rails: [join $moved {, }]"
} else {
  utl::info FLW 1037 "0 tree buffers moved onto fed rails"
}

# SLEW AND CAPACITANCE
# The driver of each pin over its limit at any corner gets the next stronger cell of its function and Vt flavour,
# one step a round, with the extracted parasitics kept. Where no stronger cell is allowed, a buffer in the driver's
# flavour takes the farther half of the loads, halfway between the driver and their centroid. Its nets have no
# parasitics until the extraction after routing, so each net gets one buffer at most. Nets driven by a port or by a
# lane's pin are only reported.

# The driver of each pin in a list of violations, by net, with the nets that can't be repaired and why.
proc slew_drivers {electrical} {
  global block
  upvar unrepaired unrepaired
  set drivers {}
  foreach item $electrical {
    set name [lindex $item 2]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [[$block findBTerm $name] getNet]
    } else {
      utl::error FLW 947 "$name in the slew and capacitance report names no single pin or port"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
    }
    if {$driver eq ""} {
      dict set unrepaired [$net getName] "$name, whose net has no driver"
    } elseif {[string match "port *" $driver]} {
      dict set unrepaired [$net getName] "$name, driven by $driver"
    } elseif {[[[$driver getInst] getMaster] isBlock]} {
      dict set unrepaired [$net getName] \
        "$name, driven by macro pin [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      dict set drivers [$net getName] $driver
    }
  }
  return $drivers
}

set dont_use $::env(DONT_USE_CELLS)
set resized 0
set slew_buffers 0
set buffered {}
set unrepaired {}
# A driver in the RVT or LVT flavour first moves to SLVT, whose layout differs only in its implant, so that its nets
# keep their wires. These swaps are made before any global-route session opens, as the setup swaps are.
set vt_swapped 0
for {set round 0} {$round < 4 && [llength $electrical]} {incr round} {
  set changed 0
  dict for {net_name driver} [slew_drivers $electrical] {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} flavour]} continue
    set cells [get_lib_cells -quiet */$flavour]
    if {![llength $cells]} continue
    replace_cell [$inst getName] [lindex $cells 0]
    incr vt_swapped
    incr changed
  }
  if {!$changed} break
  set electrical [electrical_violators]
}
utl::info FLW 940 "$vt_swapped drivers moved to SLVT for slew and capacitance"

# A level that sets D2C_ECO_ROUTE to 0 keeps every wire, so it stops after the Vt swaps and reports the rest.
set reroute [expr {![info exists ::env(D2C_ECO_ROUTE)] || $::env(D2C_ECO_ROUTE)}]
for {set round 0} {$reroute && $round < 16 && [llength $electrical]} {incr round} {
  set drivers [slew_drivers $electrical]
  set changed 0
  dict for {net_name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set term [[$driver getMTerm] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict set unrepaired $net_name "net $net_name, driven by $master, which is no cell of the kit"
      continue
    }
    set stronger ""
    if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_} $master -> family]} {
      set current [lindex [get_lib_cells */$master] 0]
      set resistance [get_property [lindex [get_lib_pins */$master/$term] 0] drive_resistance]
      set best ""
      foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
        set cell_name [get_name $cell]
        set allowed 1
        foreach pattern $dont_use {
          if {[string match $pattern $cell_name]} { set allowed 0 }
        }
        if {!$allowed || ![sta::equiv_cells $current $cell]} continue
        set candidate [get_property [lindex [get_lib_pins */$cell_name/$term] 0] drive_resistance]
        if {$candidate < $resistance && ($best eq "" || $candidate > $best)} {
          set best $candidate
          set stronger $cell_name
        }
      }
    }
    if {$stronger ne ""} {
      open_session
      replace_cell [$inst getName] $stronger
      incr resized
      incr changed
      continue
    }
    if {[dict exists $buffered $net_name]} continue
    dict set buffered $net_name 1

    lassign [$driver getAvgXY] - driver_x driver_y
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set far [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end]
    if {![llength $far]} {
      dict set unrepaired $net_name "net $net_name, which has no cell load to buffer"
      continue
    }
    open_session
    set x [expr {round(($driver_x + [tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]) / 2.0)}]
    set y [expr {round(($driver_y + [tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far]) / 2.0)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour] eco_slew_$slew_buffers]
    set load_net [odb::dbNet_create $block eco_slew_net_$slew_buffers]
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect [$driver getNet]
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr slew_buffers
    incr changed
  }
  if {!$changed} break
  set electrical [electrical_violators]
}
utl::info FLW 948 "$resized cells sized up and $slew_buffers buffers inserted for slew and capacitance,\
  [llength $electrical] checks over their limits on the wires extracted before"
if {!$reroute} {
  dict for {net_name driver} [slew_drivers $electrical] {
    dict set unrepaired $net_name "net $net_name, whose driver would change size, and no reroute is made"
  }
}
dict for {net_name text} $unrepaired {
  utl::warn FLW 949 "slew or capacitance not repaired at $text"
}

# The clock slew step, after the other repairs and ahead of the hold repair, which then sees the new arrivals.
set clock_buffers 0
if {[llength $clock_slews]} {
  set groups {}
  set worst {}
  foreach item $clock_slews {
    lassign $item - slew iterm
    set net_name [[$iterm getNet] getName]
    dict lappend groups $net_name $iterm
    if {![dict exists $worst $net_name] || $slew > [dict get $worst $net_name]} { dict set worst $net_name $slew }
  }
  dict for {net_name iterms} $groups {
    open_session
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {round($x / double([llength $iterms]))}]
    set y [expr {round($y / double([llength $iterms]))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] eco_clock_$clock_buffers]
    set load_net [odb::dbNet_create $block eco_clock_net_$clock_buffers]
    $load_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 1040 [format "%d registers of %s behind eco_clock_%d at %.1f, %.1f um, worst slew %.1f ps before" \
      [llength $iterms] $net_name $clock_buffers [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [dict get $worst $net_name]]
    incr clock_buffers
  }
}
utl::info FLW 1041 "$clock_buffers clock buffers inserted for clock slew"

# HOLD
# A BUFx2 adds about 11 ps at FF. An endpoint gets one a round while its setup slack allows it. The ECO keeps 6 ps
# of hold rather than the flow's 15, since flat timing can read a block's hold a few ps worse than the block alone,
# and every buffer here costs a reroute. The buffer is made in the database directly, since the resizer's
# insert_buffer refuses a design whose parasitics it did not estimate (EST-0104). The new net has no parasitics until
# the extraction after routing. The buffer starts at the endpoint's pin rather than at its cell's origin, which for a
# lane's pin lies up to the lane's width away.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffers 0
for {set round 0} {$round < 4} {incr round} {
  set found [failing_paths min $fast 6]
  if {![llength $found]} break
  if {!$reroute} {
    foreach item $found {
      utl::warn FLW 965 [format "hold at %s (%.1f ps) left as it is: no reroute is made" {*}[lrange $item 0 1]]
    }
    break
  }
  open_session
  foreach item $found {
    set name [lindex $item 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set setup [get_property $pin slack_max]
    if {$setup < 30} {
      utl::warn FLW 965 [format "hold at %s (%.1f ps) left as it is: setup slack %.1f ps" $name [lindex $item 1] $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set buffer [odb::dbInst_create $block $buffer_master eco_hold_$buffers]
    set load_net [odb::dbNet_create $block eco_hold_net_$buffers]
    $iterm disconnect
    $iterm connect $load_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
utl::info FLW 966 "$buffers hold buffers inserted"

# LEGALIZATION
# Cells that kept their place and footprint are locked while the new and resized ones are legalized, so that no
# other net loses its wires. Legalized among free cells, the top's 162 hold buffers of run 013 moved their neighbours,
# and 788 nets were rerouted rather than 291.
if {$session} {
  global_connect
  lassign [snapshot $block] - places_edited
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
    if {[dict get $places_before $name] ne [dict get $places_edited $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
}

lassign [snapshot $block] nets_after places_after
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 963 "[dict size $touched] nets rerouted"

# ROUTING
# The router's own run may leave violations that no iteration clears (a pin against an abutting macro), and the
# router would spend every iteration on them again, so the ECO route stops after ten. The layers come from the
# FASTROUTE_TCL read above. With no net touched the router is not started: on the lane it ran over 30 minutes
# without a net to route.
#
# On a routed block the router can stop with DRT-1231 (a pin without access point) on a net that was not touched.
# The wires of the nets it names are destroyed as well and the route runs again, twice at most. The router writes
# nothing to the database before it ends, so the nets destroyed before stay unrouted.
#
# The clock tree's nets carry its non-default rules (CTS_NDR_*, double spacing), which the router relaxes at the
# pins. The database keeps no taper on a via, so a router started again on the routed block holds each via at a
# clock pin to double spacing against the rails and wires beside it. On the top that gave some 570 M1 and M2
# spacing markers on wires the ECO never touched, which no iteration clears, and the third iteration then stopped
# on DRT-1231 at an untouched register's pin. Every net that keeps its wires is therefore routed without its rule
# and gets it back afterwards. The sign-off's routing check holds no net to such a rule either.
if {[dict size $touched]} {
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $touched [$net getName]]} continue
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
  utl::info FLW 960 "[dict size $rules] nets that keep their wires are routed without their non-default rule"

  set start [clock seconds]
  set retries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter 10 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    } error]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$error ne "DRT-1231"} {
      utl::error FLW 950 "the ECO's detailed route failed: $error"
    }
    set pins [lsort -unique [lmap {- name} [regexp -all -inline {DRT-1231\] Pin (\S+)} $log] {set name}]]
    if {![llength $pins]} {
      utl::error FLW 977 "the ECO's detailed route stopped with DRT-1231, and its log names no pin"
    }
    if {$retries == 2} {
      utl::error FLW 978 "the ECO's detailed route still finds pins without access point after two reroutes:\
        [join $pins {, }]"
    }
    incr retries
    foreach name $pins {
      set object [string range $name [string last / $name]+1 end]
      set owner [string range $name 0 [string last / $name]-1]
      set term NULL
      if {$owner eq "PIN"} {
        set term [$block findBTerm $object]
      } elseif {[set inst [$block findInst $owner]] ne "NULL"} {
        set term [$inst findITerm $object]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 979 "DRT-1231 names pin $name, which is on no net of the database"
      }
      set net [$term getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      if {[dict exists $rules [$net getName]]} {
        $net setNonDefaultRule [dict get $rules [$net getName]]
        dict unset rules [$net getName]
      }
      utl::warn FLW 980 "DRT-1231 at pin $name: net [$net getName] rerouted as well, attempt [expr {$retries + 1}]"
    }
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set remaining [drt::detailed_route_num_drvs]
  utl::info FLW 958 [format "ECO detailed route: %.1f minutes, %d violations, %d reroutes after DRT-1231" $minutes \
    $remaining $retries]
  if {$remaining > 0} {
    utl::error FLW 959 "the ECO's detailed route left $remaining violations, see\
      $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
  }
}
if {$session} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $output
extract_corners 5_4_eco_after $output
report_tns
report_wns
report_worst_slack -min
violations
report_electrical [electrical_violators]
set clock_slews [clock_slew_violators]
if {[llength $clock_slews]} {
  utl::warn FLW 1042 "[llength $clock_slews] register clock pins over $::env(D2C_ECO_CLOCK_SLEW) ps of slew at the\
    slow corner after the ECO: [join [lmap item $clock_slews {format "%s %.1f ps" {*}[lrange $item 0 1]}] {, }]"
} elseif {[info exists ::env(D2C_ECO_CLOCK_SLEW)] && $::env(D2C_ECO_CLOCK_SLEW) > 0} {
  utl::info FLW 1042 "no register clock pin over $::env(D2C_ECO_CLOCK_SLEW) ps of slew at the slow corner"
}
if {[llength $lane_insts]} {
  lane_offset_limit $lane_insts $insertion
}
