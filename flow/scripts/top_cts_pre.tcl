source $::env(D2C_SCRIPTS)/top_lanes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [top_lanes]

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# LANE CLOCK PINS
# The tree builder would put the lanes on a macro tree of their own, balanced by a guess at their insertion delay.
# Their clk pins come off the net here and top_cts_post.tcl hangs each on the tree net that times best against the
# top's registers.
global lane_clock_nets
set lane_clock_nets {}
dict for {index inst} $lanes {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 801 "[$inst getName] has no clock"
  }
  lappend lane_clock_nets [list $inst [$net getName]]
  $iterm disconnect
}
utl::info FLW 802 "[llength $lane_clock_nets] lane clock pins held back from the tree"

# FAR GATES
# A clock gate can stand far from its registers. Two of the register block's gates are kept to the east centre
# fence while the registers they gate sit by the ring node in the north strip, some 400 um away. Each gate whose
# registers' centre lies more than 50 um off moves there, out of any fence, so that the tap's tree carries that
# distance rather than the gated tree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= 50 * $dbu} continue
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $inst setLocation $x $y
  utl::info FLW 825 [format "%s moved %.0f um to its %d registers" [$inst getName] \
    [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}] [llength $xs]]
}

# CLOCK TRUNK
# Over the lanes only M7 is free, and it runs north and south, so a wire can cross the lane column only along a
# channel. The builder balances its tree on straight wires, and in run 010 its branches across the column arrived
# about 350 ps later after global route than it had planned. The top's registers therefore hang from taps that lie
# wholly in one strip: one in the east strip and one for each lane's stretch of the west strip. A trunk of BUFx12
# reaches them along the middle channel and up and down the west strip, and the builder works below the taps only.
# top_cts_post.tcl evens out the taps.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set column [[dict get $lanes 0] getBBox]
set column_centre [expr {([$column xMin] + [$column xMax]) / 2}]
set west_x [expr {([$core xMin] + [$column xMin]) / 2}]
set east_x [expr {[$column xMax] + 4 * $dbu}]
set middle_y [expr {([[[dict get $lanes 2] getBBox] yMin] + [[[dict get $lanes 3] getBBox] yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A register in a channel or the north or south strip joins the nearer strip, and on the west side the stretch of
# the lane nearest in height.
proc lane_stretch {lanes y} {
  set nearest ""
  dict for {index inst} $lanes {
    set box [$inst getBBox]
    set distance [expr {abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $index
      set best $distance
    }
  }
  return $nearest
}

set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $column_centre} {
    dict lappend sinks east [list $iterm $y]
  } else {
    dict lappend sinks west_[lane_stretch $lanes $y] [list $iterm $y]
  }
}
if {![dict exists $sinks east]} {
  utl::error FLW 821 "no register of the top's clk tree lies east of the lane column"
}

set trunk_root [add_buffer $trunk_master clock_trunk_root [expr {[$port_box xMax] + 2 * $dbu}] $middle_y $clock_net]

# East along the middle channel, a repeater at least every 50 um.
set run [expr {$east_x - $west_x}]
set steps [expr {int(ceil($run / (50.0 * $dbu)))}]
set previous [[$trunk_root findITerm Y] getNet]
for {set step 1} {$step < $steps} {incr step} {
  set repeater [add_buffer $trunk_master clock_trunk_east_$step [expr {$west_x + $run * $step / $steps}] $middle_y \
    $previous]
  set previous [[$repeater findITerm Y] getNet]
}
set taps [list [add_buffer $trunk_master clock_tap_east $east_x $middle_y $previous]]

# North and south along the west strip, a spine buffer at each lane's height and a tap beside it.
set by_side {north {} south {}}
dict for {index inst} $lanes {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend by_side [expr {$y > $middle_y ? "north" : "south"}] [list $index $y]
}
foreach side {north south} {
  set order [expr {$side eq "north" ? "-increasing" : "-decreasing"}]
  set previous [[$trunk_root findITerm Y] getNet]
  foreach item [lsort -real $order -index 1 [dict get $by_side $side]] {
    lassign $item index y
    set spine [add_buffer $trunk_master clock_spine_west_$index $west_x $y $previous]
    set previous [[$spine findITerm Y] getNet]
    if {![dict exists $sinks west_$index]} continue
    set heights [lmap sink [dict get $sinks west_$index] {lindex $sink 1}]
    set tap_y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
    lappend taps [add_buffer $trunk_master clock_tap_west_$index $west_x $tap_y $previous]
  }
}

foreach tap $taps {
  set name [string range [$tap getName] [string length clock_tap_] end]
  set tap_net [[$tap findITerm Y] getNet]
  foreach sink [dict get $sinks $name] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
}
utl::info FLW 822 "[llength $taps] clock taps: [join [lmap tap $taps {
  format "%s %d" [$tap getName] [llength [dict get $sinks [string range [$tap getName] 10 end]]]
}] {, }]"

# RING CLOCK
# The top's ring registers sit together by the ring node at the north-east, and the lanes' ring_clk pins lie in one
# line below the port. The builder would put both on one tree across the column. The registers get a tap of their
# own, and the lanes a spine of buffers, one in the channel above each lane. The global route does not cross a lane
# on M7 either, so each spine wire detours through the west strip, longer than the tree's estimate, and the lanes'
# ring paths get their hold repaired after the global route.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq [[dict get $lanes 0] getMaster]} continue
  lappend ring_sinks $iterm
}
set xs {}
set ys {}
foreach iterm $ring_sinks {
  set box [[$iterm getInst] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ring_tap [add_buffer $trunk_master clock_tap_ring [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $ring_net]
foreach iterm $ring_sinks {
  $iterm disconnect
  $iterm connect [[$ring_tap findITerm Y] getNet]
}

# From one channel to the next the spine wire runs round the lane through the west strip, over 200 um, and in run
# 014 the next buffer saw 377 ps of slew at the slow corner. A repeater in the west strip, at each lane's middle,
# halves that wire.
set previous $ring_net
set above [[$block getDieArea] yMax]
foreach index [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $index]
  set pin [$inst findITerm ring_clk]
  set box [$inst getBBox]
  set spine [add_buffer $trunk_master clock_spine_ring_$index [[$pin getBBox] xCenter] \
    [expr {([$box yMax] + $above) / 2}] $previous]
  set previous [[$spine findITerm Y] getNet]
  $pin disconnect
  $pin connect $previous
  set above [$box yMin]
  if {$index == [tcl::mathfunc::max {*}[dict keys $lanes]]} break
  set repeater [add_buffer $trunk_master clock_spine_ring_west_$index $west_x \
    [expr {([$box yMin] + [$box yMax]) / 2}] $previous]
  set previous [[$repeater findITerm Y] getNet]
}
utl::info FLW 826 "[llength $ring_sinks] ring clock sinks on clock_tap_ring, the lanes' ring_clk pins on a spine"

# TREE NETS
# With -clk_nets the builder builds a tree on the listed nets only, so every clock gate's output is listed too.
set tree_nets [lmap tap [concat $taps [list $ring_tap]] {[[$tap findITerm Y] getNet] getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 823 "[llength $tree_nets] nets given to the tree builder"
