source $::env(D2C_SCRIPTS)/top_lanes.tcl

# LANE CLOCK PINS
# The tree builder would put the lanes on a macro tree of their own, balanced by a guess at their insertion delay.
# Their clk pins come off the net here and top_cts_post.tcl hangs each on the tree net that times best against the
# top's registers. The ring clock stays on the builder's tree, since it runs at a tenth of the rate.
global lane_clock_nets
set lane_clock_nets {}
dict for {index inst} [top_lanes] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 801 "[$inst getName] has no clock"
  }
  lappend lane_clock_nets [list $inst [$net getName]]
  $iterm disconnect
}
utl::info FLW 802 "[llength $lane_clock_nets] lane clock pins held back from the tree"
