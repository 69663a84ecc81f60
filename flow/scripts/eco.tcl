# Timing ECO on the routed database of one level: cells on the failing paths are swapped between
# their RVT and LVT twins, which share footprint and pins, so no wire is touched
source flow/scripts/kit_corners.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/timing_figures.tcl

set level $::env(LEVEL)
source flow/scripts/settings_$level.tcl
source flow/scripts/eco_settings_$level.tcl
read_db build/$level/5_3_eco_route.odb
set ::clock_tree_built 1
read_constraints [list constraints/$level.func.sdc constraints/$level.scan.sdc]
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# Parasitics of the routed wires
# They come from a session of their own (extract_spef.tcl): extraction drops the router's patches
# from the database in memory, and a database written after it breaks the minimum-area and
# spacing rules that the patches mended. The kit has one set of extraction rules, so every corner
# reads the same file.
foreach corner [get_scenes] {
  read_spef -corner $corner build/$level/5_3_eco_route.spef
}
report_corner_timing routed

# A repair that moves or adds cells needs the changed nets routed again, and on this database the
# router then ripped up far more than it touched (1.4 million markers in its first pass). Swapping
# a cell for its twin in the other threshold flavour changes only its delay.
proc twin {inst flavour} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  set name [regsub {_[RL]$} [$master getName] _$flavour]
  if {$name eq [$master getName]} {
    return NULL
  }
  return [$::db findMaster $name]
}

proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/[^/]+$} $pin -> name]} {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

proc setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}

# Clock branches to delay
# Each pattern in eco_slower_branches names the offset buffers of one branch. They go to their RVT
# twins, which keep footprint and pins, so no wire is touched. The setup repair below then covers
# the paths that the branch's registers launch.
set branch_swaps 0
foreach pattern [expr {[info exists eco_slower_branches] ? $eco_slower_branches : {}}] {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set slower [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
    if {$slower ne "NULL" && $slower ne [$inst getMaster]} {
      $inst swapMaster $slower
      incr found
    }
  }
  if {$found == 0} {
    error "eco: no LVT buffer matches $pattern"
  }
  puts "eco: $found buffers of $pattern to RVT"
  incr branch_swaps $found
}
if {$branch_swaps} {
  report_corner_timing branches
}

# Input hold chains to speed up
# Each port in eco_faster_inputs reaches its loads through a chain of hold buffers. Walking from
# the port along the chain's buffers, each RVT cell goes to LVT while the port's worst hold slack
# at the fast corner stays at eco_input_hold_margin or more. A hold buffer's LVT twin gains several
# times more delay at the slow corner than it loses at the fast one.
proc port_hold_slack {port} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -scenes fast] 0]
  get_property $path slack
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

set input_swaps 0
foreach port [expr {[info exists eco_faster_inputs] ? $eco_faster_inputs : {}}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set found {}
  while {[llength [net_loads $net]] == 1} {
    set inst [[lindex [net_loads $net] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set faster [twin $inst L]
    if {$faster ne "NULL" && [$inst getMaster] ne $faster} {
      set slower [$inst getMaster]
      $inst swapMaster $faster
      if {[port_hold_slack $port] < $eco_input_hold_margin} {
        $inst swapMaster $slower
        break
      }
      lappend found [$inst getName]
    }
    set net [[$inst findITerm Y] getNet]
  }
  puts [format "eco: %d cells of the %s chain to LVT (%s), hold at the fast corner %.1f ps" \
    [llength $found] $port [join $found] [port_hold_slack $port]]
  incr input_swaps [llength $found]
}
if {$input_swaps} {
  report_corner_timing inputs
}

# Setup at the slow corner
# Every RVT logic cell on a failing path becomes LVT, until no path fails or none is left to swap.
set swapped_setup 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  set swaps 0
  foreach path $paths {
    foreach inst [path_insts $path] {
      set faster [twin $inst L]
      if {$faster ne "NULL" && [$inst getMaster] ne $faster} {
        $inst swapMaster $faster
        incr swaps
      }
    }
  }
  incr swapped_setup $swaps
  puts [format "eco setup round %d: %d failing paths, %d cells to LVT, WNS now %.1f ps" \
    $round [llength $paths] $swaps [setup_slack]]
  if {$swaps == 0} {
    break
  }
}

# Hold at the fast corner
# An LVT logic cell on a failing path goes back to RVT while the slow corner's setup stays met.
set swapped_hold 0
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  foreach inst [path_insts $path] {
    set slower [twin $inst R]
    if {$slower eq "NULL" || [$inst getMaster] eq $slower} {
      continue
    }
    set faster [$inst getMaster]
    set before [setup_slack]
    $inst swapMaster $slower
    if {[setup_slack] < min(0.0, $before)} {
      $inst swapMaster $faster
    } else {
      incr swapped_hold
    }
  }
}
puts "eco: $swapped_setup cells swapped to LVT for setup, $swapped_hold to RVT for hold"

check_placement -verbose
global_connect
check_supplies
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
write_db build/$level/5_4_eco.odb

report_design_area
report_corner_timing eco
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
