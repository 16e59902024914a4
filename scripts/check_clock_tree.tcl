set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : ""}]
set failures [dict create]

proc fail {kind text} {
  dict lappend ::failures $kind $text
}

# A check that cannot go on stops here, with its own line and the summary.
proc stop {text} {
  puts "FAIL $text"
  puts "check_clock_tree: $::level FAIL $text"
  exit 1
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# SETTINGS
set designs {slice guillemot_slice top guillemot}
if {![dict exists $designs $level]} {
  stop "CLOCK_LEVEL is \"$level\", slice or top required"
}
foreach variable {START_ODB FINAL_ODB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    stop "$variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : "not set"}])"
  }
}
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? [regexp -all -inline {\S+} $::env(CLOCK_PORTS)] : {}}]
if {[llength $clock_ports] == 0} {
  stop "CLOCK_PORTS names no port"
}
puts "check_clock_tree: level $level, clock ports $clock_ports"
puts "check_clock_tree: start $::env(START_ODB)"
puts "check_clock_tree: final $::env(FINAL_ODB)"

# CLOCK TREE OF ONE DATABASE
# A load is a sink when its cell is a macro or has a clock input, except a clock gate reached at its clock pin.
# Any other cell is taken as part of the tree and its outputs are followed, which covers buffers, inverters and
# clock muxes alike. Clock pins that the trace does not reach are kept apart as unclocked; spares are left out
# of those, as their clocks are tied low.
proc collect {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne [dict get $::designs $::level]} {
    error "$file holds [$block getName], [dict get $::designs $::level] required at the $::level"
  }
  if {[$block getDbUnitsPerMicron] != 1000} {
    error "$file has [$block getDbUnitsPerMicron] units a micron, 1000 expected"
  }

  set clocked [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
          dict lappend clocked [$master getName] [$mterm getName]
        }
      }
    }
  }

  set record [dict create root {} reach {} cell {} net {} sink {} type {} unclocked {} spare {}]
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      error "$file has no connected input port $port"
    }
    dict set record root $port [[$bterm getNet] getName]
    set reach 0
    set queue [list [$bterm getNet]]
    set visited [dict create]

    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      set pins {}
      foreach bterm [$net getBTerms] {
        lappend pins port:[$bterm getName]
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set record sink port:[$bterm getName] "output port on [$net getName]"
        }
      }
      foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set clock_pin [expr {[dict exists $clocked $master_name]
          && [[$iterm getMTerm] getName] in [dict get $clocked $master_name]}]
        if {!($clock_pin && [string match ICG* $master_name])
            && ([$master isBlock] || [dict exists $clocked $master_name])} {
          dict set record sink [pin_name $iterm] "$master_name on [$net getName]"
          if {$clock_pin} {
            incr reach
          }
          continue
        }
        lassign [$inst getLocation] x y
        dict set record cell [$inst getName] [list $master_name $x $y [$inst getOrient] [$inst getPlacementStatus]]
        foreach output [$inst getITerms] {
          if {[$output getIoType] in {OUTPUT INOUT} && [$output getSigType] ni {POWER GROUND}
              && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      dict set record net [$net getName] [lsort $pins]
      foreach pin $pins {
        if {[string match spare_* $pin]} {
          dict set record spare $pin [$net getName]
        }
      }
    }
    dict set record reach $port $reach
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set record type [$net getName] CLOCK
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        dict set record spare [pin_name $iterm] [$net getName]
      }
    }
  }

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $clocked $master_name] || [string match spare_* [$inst getName]]} continue
    foreach mterm_name [dict get $clocked $master_name] {
      set pin [$inst getName]/$mterm_name
      if {[dict exists $record sink $pin] || [dict exists $record cell [$inst getName]]} continue
      set net [[$inst findITerm $mterm_name] getNet]
      dict set record unclocked $pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]
    }
  }

  odb::dbDatabase_destroy $db
  return $record
}

proc counts {record} {
  set text {}
  foreach {kind word} {root roots cell "tree cells" net nets sink sinks} {
    lappend text "[dict size [dict get $record $kind]] $word"
  }
  return [join $text {, }]
}

# DATABASES
foreach side {start final} variable {START_ODB FINAL_ODB} {
  set started [clock milliseconds]
  if {[catch {collect $::env($variable)} result]} {
    stop "$side database $::env($variable) cannot be traced: $result"
  }
  set records($side) $result
  puts [format "check_clock_tree: %s %s, read and traced in %.1f s" $side [counts $result] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
}
set start $records(start)
set final $records(final)

# EMPTY TREES
foreach side {start final} {
  foreach kind {cell net sink} {
    if {[dict size [dict get $records($side) $kind]] == 0} {
      fail empty "$side has no clock tree [dict get {cell cells net nets sink sinks} $kind]"
    }
  }
}

# ROOTS
dict for {port net} [dict get $start root] {
  foreach side {start final} {
    if {[dict get $records($side) reach $port] == 0} {
      fail root "$port on [dict get $records($side) root $port] reaches no clock pin in the $side"
    }
  }
  if {[dict get $final root $port] ne $net} {
    fail root "$port is on [dict get $final root $port], $net in the start"
  }
}

# TREE CELLS
dict for {name cell} [dict get $start cell] {
  if {![dict exists $final cell $name]} {
    fail cell "$name ([lindex $cell 0]) lost"
    continue
  }
  set other [dict get $final cell $name]
  lassign $cell master x y orient status
  lassign $other final_master final_x final_y final_orient final_status
  if {$final_master ne $master} {
    fail master "$name: $final_master, $master in the start"
  }
  if {[lrange $other 1 end] ne [lrange $cell 1 end]} {
    fail moved "$name: [microns $final_x] [microns $final_y] $final_orient $final_status,\
      [microns $x] [microns $y] $orient $status in the start"
  }
}
dict for {name cell} [dict get $final cell] {
  if {![dict exists $start cell $name]} {
    fail cell "$name ([lindex $cell 0]) added"
  }
}

# NETS AND PINS
dict for {name pins} [dict get $start net] {
  if {![dict exists $final net $name]} {
    fail net "$name lost"
    continue
  }
  set final_pins [dict get $final net $name]
  if {$final_pins eq $pins} continue
  foreach pin $pins {
    if {$pin ni $final_pins} {
      fail pins "$name: $pin lost"
    }
  }
  foreach pin $final_pins {
    if {$pin ni $pins} {
      fail pins "$name: $pin added"
    }
  }
}
dict for {name pins} [dict get $final net] {
  if {![dict exists $start net $name]} {
    fail net "$name added, [llength $pins] pins"
  }
}

# SINKS
dict for {pin text} [dict get $start sink] {
  if {![dict exists $final sink $pin]} {
    set now [expr {[dict exists $final unclocked $pin] ? ", now [dict get $final unclocked $pin]" : ""}]
    fail sink "$pin lost, $text in the start$now"
  } elseif {[dict get $final sink $pin] ne $text} {
    fail sink "$pin: [dict get $final sink $pin], $text in the start"
  }
}
dict for {pin text} [dict get $final sink] {
  if {![dict exists $start sink $pin]} {
    fail sink "$pin added, $text"
  }
}

# CLOCK TYPE AND UNCLOCKED PINS
dict for {name type} [dict get $start type] {
  if {![dict exists $final type $name]} {
    fail type "$name is a clock net in the start only"
  }
}
dict for {name type} [dict get $final type] {
  if {![dict exists $start type $name]} {
    fail type "$name is a clock net in the final only"
  }
}
foreach side {start final} {
  dict for {pin text} [dict get $records($side) unclocked] {
    fail unclocked "$side $pin, $text"
  }
}

# SPARES
foreach side {start final} {
  dict for {pin net} [dict get $records($side) spare] {
    fail spare "$side $pin on clock net $net"
  }
}

# REPORT
set tally {}
dict for {kind texts} $failures {
  foreach text [lrange $texts 0 19] {
    puts "FAIL $kind $text"
  }
  if {[llength $texts] > 20} {
    puts "FAIL $kind: [expr {[llength $texts] - 20}] more, [llength $texts] in all"
  }
  lappend tally "[llength $texts] $kind"
}
if {[dict size $failures] > 0} {
  puts "check_clock_tree: $level FAIL [join $tally {, }]; start [counts $start]; final [counts $final]"
  exit 1
}
puts "check_clock_tree: $level PASS [counts $final]"
