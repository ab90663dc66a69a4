proc fail {message} {
  global design
  puts "chain_links: FAIL: $design: $message"
  exit 1
}

# SETTINGS
set design [expr {[info exists ::env(D2C_DESIGN)] && $::env(D2C_DESIGN) ne "" ? $::env(D2C_DESIGN) : "-"}]
foreach name {D2C_DESIGN D2C_DB D2C_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {$design ni {d2c_lane d2c_top}} { fail "D2C_DESIGN must be d2c_lane or d2c_top" }
foreach name {D2C_DB D2C_CHAINS} {
  if {![file readable $::env($name)]} { fail "$::env($name) is missing" }
}

set selected ""
if {[info exists ::env(D2C_CHAIN)] && $::env(D2C_CHAIN) ne ""} {
  if {![regexp {^[0-9]+$} $::env(D2C_CHAIN)]} { fail "D2C_CHAIN is '$::env(D2C_CHAIN)', not a chain number" }
  scan $::env(D2C_CHAIN) %d selected
}
set listed 20
if {[info exists ::env(D2C_LINKS)] && $::env(D2C_LINKS) ne ""} {
  if {![regexp {^[0-9]+$} $::env(D2C_LINKS)]} { fail "D2C_LINKS is '$::env(D2C_LINKS)', not a count" }
  scan $::env(D2C_LINKS) %d listed
}

# CHAIN FILE
set chain_file [open $::env(D2C_CHAINS)]
set lines [split [read -nonewline $chain_file] \n]
close $chain_file
if {[lindex $lines 0] ne "chain\tclock\tposition\tinstance"} {
  fail "$::env(D2C_CHAINS) does not start with the header chain, clock, position, instance"
}
set chains {}
set clocks {}
set owners {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![regexp {^[0-9]+$} [lindex $fields 0]] || [lindex $fields 1] eq "" ||
      ![regexp {^[0-9]+$} [lindex $fields 2]] || [lindex $fields 3] eq ""} {
    fail "$::env(D2C_CHAINS) line $number is not parsed: '$line'"
  }
  lassign $fields chain clock position name
  scan $chain %d chain
  scan $position %d position
  if {[dict exists $chains $chain $position]} {
    fail "$::env(D2C_CHAINS) line $number repeats position $position of chain $chain"
  }
  if {[dict exists $owners $name]} {
    fail "$::env(D2C_CHAINS) line $number lists $name again, first on chain [dict get $owners $name]"
  }
  dict set owners $name $chain
  dict set chains $chain $position $name
  if {![dict exists $clocks $chain] || $clock ni [dict get $clocks $chain]} { dict lappend clocks $chain $clock }
}
if {![dict size $chains]} { fail "$::env(D2C_CHAINS) lists no scan registers" }
if {$selected ne "" && ![dict exists $chains $selected]} { fail "$::env(D2C_CHAINS) has no chain $selected" }

# Names in chain order
foreach chain [lsort -integer [dict keys $chains]] {
  set positions [dict get $chains $chain]
  set names {}
  for {set position 0} {$position < [dict size $positions]} {incr position} {
    if {![dict exists $positions $position]} {
      fail "$::env(D2C_CHAINS) chain $chain has no position $position of [dict size $positions]"
    }
    lappend names [dict get $positions $position]
  }
  dict set chains $chain $names
}

# DATABASE
if {[catch {read_db $::env(D2C_DB)} message]} { fail $message }
set block [ord::get_db_block]
if {[$block getName] ne $design} { fail "$::env(D2C_DB) holds [$block getName]" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

foreach name [dict keys $owners] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "$name of chain [dict get $owners $name] is not in $::env(D2C_DB)" }
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    fail "$name is a [[$inst getMaster] getName], which has no scan input pin SI"
  }
}

set lanes {}
if {$design eq "d2c_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "d2c_lane"} { lappend lanes $inst }
  }
  if {![llength $lanes]} { fail "$::env(D2C_DB) holds no instance of d2c_lane" }
  set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
}

# LOCATIONS AND LENGTHS
proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc bterm_point {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { fail "port [$bterm getName] is not placed" }
  return [list $x $y]
}

# Routed length where the net has a wire, else the half-perimeter of all its pins, in database units. The wire is
# decoded point by point, because dbWire getLength reaches Tcl as a pointer rather than a number. A branch restarts
# at its junction, and shorts and virtual wires add nothing.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous ""
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_JUNCTION} {
        set previous [$decoder getPoint]
      } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous ""
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {$previous ne ""} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) +
            abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
    }
    return [list $length routed]
  }

  set points [concat [lmap iterm [$net getITerms] {iterm_point $iterm}] \
    [lmap bterm [$net getBTerms] {bterm_point $bterm}]]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $length hpwl]
}

# WALK BACK
# From a scan input back through single-input cells to a register output, a port or a macro pin. The result is a
# dict of the driver's kind, object, pin, name and location, the cells and nets passed and the nets' length.
proc walk_back {net sink} {
  set cells 0
  set length 0
  set measures {}
  set nets {}
  while 1 {
    if {$net eq "NULL"} { fail "the walk back from $sink ends on an unconnected pin" }
    if {$net in $nets} { fail "the walk back from $sink loops at net [$net getName]" }
    lappend nets $net
    lassign [net_length $net] net_length measure
    set length [expr {$length + $net_length}]
    dict set measures $measure 1

    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [list pin $iterm] }
    }
    if {[llength $drivers] != 1} {
      fail "the walk back from $sink meets net [$net getName] with [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] kind driver
    set result [dict create cells $cells nets [llength $nets] length $length measure [join [dict keys $measures] +]]
    if {$kind eq "port"} {
      return [dict merge $result [dict create kind port object $driver pin [$driver getName] \
        name [$driver getName] point [bterm_point $driver]]]
    }

    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    set ends [dict create kind "" object $inst pin $pin name "[$inst getName]/$pin" point [iterm_point $driver]]
    if {[$master isBlock]} {
      return [dict merge $result $ends [dict create kind macro]]
    }
    if {[$master isSequential] && $pin in {Q QN}} {
      return [dict merge $result $ends [dict create kind register]]
    }
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      fail "the walk back from $sink meets [$inst getName] ([$master getName]), which has [llength $inputs] inputs"
    }
    incr cells
    set net [[lindex $inputs 0] getNet]
  }
}

# A chain enters from its scan_in port at the lane, and the top's registers from a lane's scan_out pin.
proc chain_head {walk chain kinds} {
  set pin [dict get $walk pin]
  switch -- [dict get $walk kind] {
    port { return [expr {"port" in $kinds && $pin eq "scan_in\[$chain\]"}] }
    macro {
      return [expr {"macro" in $kinds && [[[dict get $walk object] getMaster] getName] eq "d2c_lane" &&
        $pin eq "scan_out\[$chain\]"}]
    }
  }
  return 0
}

proc link {chain position sink point walk} {
  global dbu
  lassign $point x y
  lassign [dict get $walk point] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set measure [dict get $walk measure]
  if {[string match *+* $measure]} { set measure mixed }
  return [list $chain $position $sink [dict get $walk name] [dict get $walk cells] [dict get $walk nets] \
    [expr {[dict get $walk length] / $dbu}] $measure [expr {$distance / $dbu}]]
}

# LINKS
set links {}
foreach chain [lsort -integer [dict keys $chains]] {
  if {$selected ne "" && $chain != $selected} continue
  set names [dict get $chains $chain]

  # Registers
  set head [expr {$design eq "d2c_top" ? {macro} : {port}}]
  set previous ""
  set position 0
  foreach name $names {
    set iterm [[$block findInst $name] findITerm SI]
    set walk [walk_back [$iterm getNet] $name/SI]
    if {$position == 0 && ![chain_head $walk $chain $head]} {
      set wanted [expr {$design eq "d2c_top" ? "a lane's scan_out\[$chain\]" : "scan_in\[$chain\]"}]
      fail "chain $chain starts at $name, which is driven from [dict get $walk name], not from $wanted"
    }
    if {$position > 0 && ([dict get $walk kind] ne "register" || [[dict get $walk object] getName] ne $previous)} {
      fail "chain $chain position $position: $name is driven from [dict get $walk name], not from $previous"
    }
    lappend links [link $chain $position $name/SI [iterm_point $iterm] $walk]
    set previous $name
    incr position
  }

  # Lane scan inputs
  foreach lane $lanes {
    set iterm [$lane findITerm "scan_in\[$chain\]"]
    if {$iterm eq "NULL"} { fail "[$lane getName] has no pin scan_in\[$chain\]" }
    set sink [$lane getName]/scan_in\[$chain\]
    set walk [walk_back [$iterm getNet] $sink]
    if {![chain_head $walk $chain {port macro}]} {
      fail "$sink is driven from [dict get $walk name], not from scan_in\[$chain\] or a lane's scan_out\[$chain\]"
    }
    lappend links [link $chain - $sink [iterm_point $iterm] $walk]
  }

  # Scan output port
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { fail "there is no port scan_out\[$chain\] for chain $chain" }
  set walk [walk_back [$port getNet] "scan_out\[$chain\]"]
  if {[dict get $walk kind] ne "register" || [[dict get $walk object] getName] ne $previous} {
    fail "scan_out\[$chain\] is driven from [dict get $walk name], not from the chain's last register $previous"
  }
  lappend links [link $chain - "scan_out\[$chain\]" [bterm_point $port] $walk]
}

# TABLES
proc print_table {rows} {
  set widths {}
  set numeric {}
  foreach cell [lindex $rows 0] {
    lappend widths 0
    lappend numeric 1
  }
  set header 1
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      if {!$header && ![string is double -strict $cell] && $cell ne "-"} { lset numeric $column 0 }
      incr column
    }
    set header 0
  }
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths right $numeric {
      lappend cells [format [expr {$right ? "%*s" : "%-*s"}] $width $cell]
    }
    puts [string trimright [join $cells "  "]]
  }
}

set rows [list {chain clock registers links buf+inv length_um longest_um}]
set total_cells 0
set longest 0.0
foreach chain [lsort -integer [dict keys $chains]] {
  if {$selected ne "" && $chain != $selected} continue
  set chain_links [lsearch -all -inline -exact -index 0 $links $chain]
  set cells 0
  set length 0.0
  set chain_longest 0.0
  foreach item $chain_links {
    incr cells [lindex $item 4]
    set length [expr {$length + [lindex $item 6]}]
    set chain_longest [expr {max($chain_longest, [lindex $item 6])}]
  }
  incr total_cells $cells
  set longest [expr {max($longest, $chain_longest)}]
  lappend rows [list $chain [join [dict get $clocks $chain] ,] [llength [dict get $chains $chain]] \
    [llength $chain_links] $cells [format %.1f $length] [format %.2f $chain_longest]]
}
puts "Scan chains of $design in [file tail $::env(D2C_DB)]"
print_table $rows

set rows [list {chain position sink driver buf+inv nets length_um length_by distance_um}]
foreach item [lrange [lsort -real -decreasing -index 6 $links] 0 [expr {$listed - 1}]] {
  lassign $item chain position sink driver cells nets length measure distance
  lappend rows [list $chain $position $sink $driver $cells $nets [format %.2f $length] $measure \
    [format %.2f $distance]]
}
puts ""
puts "Longest [expr {min($listed, [llength $links])}] of [llength $links] links"
print_table $rows

# A half-perimeter takes in every pin of a net, so a link from a register that also drives logic reads long. The
# distance column gives the two pins alone.
set counts [dict create routed 0 hpwl 0 mixed 0]
foreach item $links { dict incr counts [lindex $item 7] }
puts ""
puts "Link lengths: [dict get $counts routed] from routed wires, [dict get $counts hpwl] from net half-perimeters,\
  [dict get $counts mixed] from both"

# VERDICT
puts [format "chain_links: %s: %d links, %d buffers and inverters on scan links, longest %.2f um" \
  $design [llength $links] $total_cells $longest]
