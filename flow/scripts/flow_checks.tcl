# Flow checks that stop a stage: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supply pins

proc read_constraints {files} {
  sta::redirect_string_begin
  foreach file $files {
    read_sdc $file
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages problem]} {
    error "flow check: the constraints do not read cleanly: $problem"
  }
}

proc check_unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $messages -> verb count]} {
    error "flow check: $count unconstrained endpoints"
  }
  puts "flow check: no unconstrained endpoint"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      error "flow check: macro [$macro getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "flow check: macro [$macro getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        error "flow check: macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
  puts "flow check: [llength $macros] macros inside the core, none overlapping"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 5} {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "flow check: $open supply pins are not on a supply net"
  }
  puts "flow check: every supply pin is on a supply net"
}
