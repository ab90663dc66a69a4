set design $::env(D2C_DESIGN)
if {![file readable $::env(D2C_DB)]} {
  puts "scan_ends: FAIL: $design: $::env(D2C_DB) is missing"
  exit 1
}
if {[catch {read_db $::env(D2C_DB)} message]} {
  puts "scan_ends: FAIL: $design: $message"
  exit 1
}
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "scan_ends: FAIL: $design: $::env(D2C_DB) holds [$block getName]"
  exit 1
}

proc through_buffers {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# The clock port behind a clock net, through buffers, inverters and clock gates, or "".
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[through_buffers [$driver getMaster]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    set net $next
  }
  return ""
}

proc register_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return "" }
  return [clock_port [$pin getNet]]
}

# The registers and other drivers behind a net through buffers and inverters.
proc drivers_behind {net} {
  set registers {}
  set others {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting] && [dict size $seen] < 64} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} { lappend others "port [$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[through_buffers $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend waiting [$input getNet] }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $inst
      } else {
        lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $waiting]} { lappend others "more than 64 buffered nets" }
  return [list $registers $others]
}

# A register samples a crossing when its D cone reaches a register of another clock, or rst_n or ring_rst_n through
# buffers and inverters only. The cone is searched over at most 64 cells, and hard macros and clock gates end it.
# This is the rule by which the flow picks each chain's last register. The reason is returned, or "".
proc crossing {inst clock} {
  set pin [$inst findITerm D]
  if {$pin eq "NULL"} { return "has no D pin" }
  set waiting [list [list [$pin getNet] 1]]
  set visited {}
  while {[llength $waiting] && [dict size $visited] < 64} {
    set waiting [lassign $waiting item]
    lassign $item net direct
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && $direct && [$bterm getName] in {rst_n ring_rst_n}} {
        return "samples [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $visited $driver] || [$master isBlock]} continue
      if {[$master isSequential]} {
        if {[string match ICG* [$master getName]]} continue
        set source [register_clock $driver]
        if {$source eq ""} {
          return "samples [$driver getName], whose clock does not trace to a port"
        }
        if {$source ne $clock} { return "samples [$driver getName] on $source" }
        continue
      }
      dict set visited $driver 1
      set inputs [lmap input [$driver getITerms] {
        if {![$input isInputSignal]} continue
        $input getNet
      }]
      foreach input $inputs {
        lappend waiting [list $input [expr {$direct && [llength $inputs] == 1}]]
      }
    }
  }
  return ""
}

# CHAIN ENDS
# At the top the lanes are hard macros, so each chain's tail is the top register ahead of its scan_out port. A lane's
# chains take their clock from the tail register itself.
set failed 0
for {set chain 0} {$chain < 9} {incr chain} {
  set expected ""
  if {$design eq "d2c_top"} {
    set expected [expr {$chain < 8 ? "clk" : "ring_clk"}]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set clock "-"
  set tail "-"
  if {$port eq "NULL"} {
    set verdict "FAIL: no scan_out\[$chain\] port"
  } elseif {[$port getNet] eq "NULL"} {
    set verdict "FAIL: scan_out\[$chain\] is not connected"
  } else {
    lassign [drivers_behind [$port getNet]] registers others
    if {[llength $registers] == 1 && ![llength $others]} {
      set tail [lindex $registers 0]
      set clock [register_clock $tail]
      if {$clock eq ""} {
        set clock "-"
        set verdict "FAIL: its clock does not trace to a port"
      } elseif {$expected ne "" && $clock ne $expected} {
        set verdict "FAIL: on $clock, not $expected"
      } elseif {[set reason [crossing $tail $clock]] ne ""} {
        set verdict "FAIL: $reason"
      } else {
        set verdict PASS
      }
      set tail [$tail getName]
    } else {
      set found [concat [lmap register $registers {$register getName}] $others]
      set verdict "FAIL: scan_out\[$chain\] is driven by [expr {[llength $found] ? [join $found {, }] : {nothing}}]"
    }
  }
  if {$verdict ne "PASS"} { incr failed }
  puts [format "chain %d  %-8s  %-60s  %s" $chain $clock $tail $verdict]
}

# VERDICT
if {$failed} {
  puts "scan_ends: FAIL: $design: $failed of 9 chains end on a register that samples a crossing or cannot be traced"
  exit 1
}
puts "scan_ends: PASS: $design: all 9 chains end on a register that samples no crossing"
