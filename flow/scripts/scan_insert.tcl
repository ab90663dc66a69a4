set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set async_ports {rst_n ring_rst_n}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# The cell or port that drives a net, as {inst PIN} or {port NAME}.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return {}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] driver pin
    if {$driver eq "port"} { return $pin }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[set input [single_input $driver]] ne ""} {
      set net [pin_net $driver $input]
    } else {
      break
    }
  }
  utl::error FLW 921 "clock of [$inst getName] does not trace back to a clock port"
}

# SCAN FLOP SWAP
# SDFH has the drive and the inverting output of DFFHQN but two more pins, which swapMaster refuses, so each register
# is rebuilt under its own name with the same connections and place.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      utl::error FLW 922 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 923 "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}
global_connect
utl::info FLW 924 "replaced $swapped registers by scan flops"

# DOMAINS AND SYNCHRONIZER STAGES
# A register whose D cone starts at a register of the other clock, or that sees an asynchronous pin through buffers
# and inverters only, samples a crossing, as the first stage of every synchronizer does. A chain must not end there.
# Cones larger than 64 cells are datapath and are not searched, and the test-mode reset bypass (a mux) does not count.
set scan_en [[$block findBTerm scan_en] getNet]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set registers $inst [clock_root $inst]
  }
}
set first_stage {}
dict for {inst clock} $registers {
  set waiting [list [list [pin_net $inst D] 1]]
  set visited {}
  set receives 0
  while {[llength $waiting] && !$receives && [dict size $visited] < 64} {
    set waiting [lassign $waiting item]
    lassign $item net direct
    if {$net eq "NULL"} continue
    lassign [net_driver $net] driver pin
    if {$driver eq "port"} {
      set receives [expr {$direct && $pin in $async_ports}]
    } elseif {$driver eq "" || [dict exists $visited $driver]} {
      continue
    } elseif {[dict exists $registers $driver]} {
      set receives [expr {[dict get $registers $driver] ne $clock}]
    } elseif {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    } else {
      dict set visited $driver 1
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
      }
      foreach input $inputs {
        lappend waiting [list $input [expr {$direct && [llength $inputs] == 1}]]
      }
    }
  }
  if {$receives} { dict set first_stage $inst 1 }
}
utl::info FLW 925 "[dict size $first_stage] registers sample a crossing or an asynchronous pin"

# CHAIN ORDER
# Chains 0 to 7 hold the clk registers, split into vertical strips of equal count, and chain 8 holds the ring_clk
# registers. Each chain runs north to south in a serpentine of bands 2.16 um high, from its scan_in pin on the
# north edge to its scan_out pin on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set core_registers {}
set ring_registers {}
dict for {inst clock} $registers {
  switch -- $clock {
    clk { lappend core_registers [list [lindex [centre $inst] 0] $inst] }
    ring_clk { lappend ring_registers $inst }
    default { utl::error FLW 926 "[$inst getName] is clocked from $clock, which has no chain" }
  }
}
set core_registers [lmap item [lsort -integer -index 0 $core_registers] {lindex $item 1}]
set band [expr {round(2.16 * $dbu)}]
set chains {}
set total [llength $core_registers]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [list clk [serpentine [lrange $core_registers $first $last] $band]]
}
lappend chains [list ring_clk [serpentine $ring_registers $band]]

# STITCHING
set order [open $::env(D2C_SCAN_ORDER) w]
puts $order "chain\tclock\tposition\tinstance"
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {![llength $members]} {
    utl::error FLW 927 "scan chain $index is empty"
  }

  # Move the last register that is not a first stage to the end.
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    if {![dict exists $first_stage [lindex $members $position]]} break
  }
  if {$position < 0} {
    utl::error FLW 928 "scan chain $index holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]

  # At the top the RTL joins scan_in to the first lane's chain. The top's segment goes between them.
  set sink NULL
  if {[info exists ::env(D2C_SCAN_SINK)]} {
    set sink_inst [$block findInst [lindex [split $::env(D2C_SCAN_SINK) /] 0]]
    set sink [$sink_inst findITerm "[lindex [split $::env(D2C_SCAN_SINK) /] 1]\[$index\]"]
    if {$sink eq "NULL" || [$sink getNet] ne $previous} {
      utl::error FLW 930 "$::env(D2C_SCAN_SINK)\[$index\] is not on scan_in\[$index\]"
    }
    $sink disconnect
  }
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en
    set previous [pin_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $order "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }

  if {$sink ne "NULL"} {
    $sink connect $previous
    utl::info FLW 929 "scan chain $index on $clock: [llength $members] registers ahead of $::env(D2C_SCAN_SINK)"
    incr index
    continue
  }

  # The RTL ties scan_out low. The port moves onto the last register's output and the tie goes.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 929 "scan chain $index on $clock: [llength $members] registers"
  incr index
}
close $order
