set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : ""}]
set failures [dict create]

proc fail {kind text} {
  dict lappend ::failures $kind $text
}

# A check that cannot go on stops here, with its own line and the summary.
proc stop {text} {
  puts "FAIL $text"
  puts "check_spares: $::level FAIL $text"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# SETTINGS
set designs {slice guillemot_slice top guillemot}
if {![dict exists $designs $level]} {
  stop "SPARE_LEVEL is \"$level\", slice or top required"
}
foreach variable {SPARE_ODB SPARE_LIST} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    stop "$variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : "not set"}])"
  }
}
set odb_file $::env(SPARE_ODB)
set list_file $::env(SPARE_LIST)
set reach_limit [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 30}]
if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
  stop "SPARE_REACH is \"$reach_limit\", a length in um required"
}
puts "check_spares: level $level, database $odb_file, list $list_file, reach limit $reach_limit um"

# PLANNED LIST
set orientations {R0 R90 R180 R270 MY MYR90 MX MXR90}
set groups [dict create]
set planned [dict create]
set handle [open $list_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  if {$kind eq "group" && [llength $words] == 5} {
    lassign $words kind group x y group_kind
    if {[string is double -strict $x] && [string is double -strict $y] && $group_kind in {logic repeaters}
        && ![dict exists $groups $group]} {
      dict set groups $group [list $x $y $group_kind]
      continue
    }
  } elseif {$kind in {spare tie} && [llength $words] == 7} {
    lassign $words kind name master group x y orient
    if {[string match spare_* $name] && [string is double -strict $x] && [string is double -strict $y]
        && $orient in $orientations && ![dict exists $planned $name]} {
      dict set planned $name [list $kind $master $group $x $y $orient]
      continue
    }
  }
  fail list "$list_file line $number not understood or repeated: $line"
}
close $handle

# SPARES IN USE
# A fix in metal lists the spares that it took, which keep their cell and place while their pins join its nets.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file isfile $::env(SPARE_USED)]} {
    stop "SPARE_USED names no file ($::env(SPARE_USED))"
  }
  set handle [open $::env(SPARE_USED)]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words kind name master origin
    if {[llength $words] != 4 || $kind ne "used" || $origin ne "spare" || [dict exists $used $name]} {
      fail used "$::env(SPARE_USED) line $number not understood or repeated: $line"
    } elseif {![dict exists $planned $name] || [lindex [dict get $planned $name] 0] ne "spare"} {
      fail used "$name is in use but is not a planned spare"
    } elseif {[lindex [dict get $planned $name] 1] ne $master} {
      fail used "$name is in use as $master, planned as [lindex [dict get $planned $name] 1]"
    } else {
      dict set used $name $master
    }
  }
  close $handle
  puts "check_spares: [dict size $used] spares in use, from $::env(SPARE_USED)"
}

set spare_count 0
set tie_count 0
dict for {name item} $planned {
  lassign $item kind master group
  if {![dict exists $groups $group]} {
    fail list "$name is in group $group, which the list does not declare"
  }
  if {$kind eq "spare"} {
    incr spare_count
  } else {
    incr tie_count
  }
}
if {$spare_count == 0} {
  stop "$list_file lists no spare"
}

# DATABASE
if {[catch {read_db $odb_file} message]} {
  stop "$odb_file cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne [dict get $designs $level]} {
  stop "$odb_file holds [$block getName], [dict get $designs $level] required at the $level"
}

# PLACE AND CELL
set found [dict create]
set disturbed [dict create]
dict for {name item} $planned {
  lassign $item kind master_name group x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail missing $name
    dict set disturbed $group 1
    continue
  }
  dict set found $name $inst
  set master [[$inst getMaster] getName]
  if {$master ne $master_name} {
    fail master "$name: $master, $master_name planned"
  }
  lassign [$inst getLocation] inst_x inst_y
  set status [$inst getPlacementStatus]
  if {![$inst isPlaced] || $inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
    fail moved [format "%s: %.3f %.3f %s %s, planned %.3f %.3f %s" $name [microns $inst_x] [microns $inst_y] \
      [$inst getOrient] $status $x $y $orient]
    dict set disturbed $group 1
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    fail extra "[$inst getName] ([[$inst getMaster] getName]) is not in the list"
  }
}

# TIES AND OUTPUTS
# Each net is judged once, as a group's spares share a few tie nets.
set tie_nets [dict create]
set inputs 0
set outputs 0
dict for {name inst} $found {
  lassign [dict get $planned $name] kind master group
  if {$kind ne "spare" || [dict exists $used $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      incr inputs
      if {$net eq "NULL"} {
        fail "open input" $pin
        continue
      }
      set net_name [$net getName]
      if {![dict exists $tie_nets $net_name]} {
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other getIoType] in {OUTPUT INOUT}} {
            lappend drivers [[$other getInst] getName]
          }
        }
        dict set tie_nets $net_name [list $drivers [llength [$net getBTerms]]]
      }
      lassign [dict get $tie_nets $net_name] drivers ports
      set driver [lindex $drivers 0]
      if {$ports > 0 || [llength $drivers] != 1} {
        fail "wrong tie" "$pin on $net_name: [llength $drivers] drivers ([lrange $drivers 0 3]), $ports ports"
      } elseif {![dict exists $planned $driver] || [lindex [dict get $planned $driver] 0] ne "tie"} {
        fail "wrong tie" "$pin on $net_name: driven by $driver, not a planned tie cell"
      } elseif {[lindex [dict get $planned $driver] 2] ne $group} {
        fail "wrong tie" "$pin on $net_name: tie $driver of group [lindex [dict get $planned $driver] 2], not $group"
      }
    } else {
      incr outputs
      if {$net eq "NULL"} continue
      set pins [expr {[llength [$net getITerms]] - 1}]
      set ports [llength [$net getBTerms]]
      if {$pins > 0 || $ports > 0} {
        fail "connected output" "$pin on [$net getName]: $pins other pins, $ports ports"
      }
    }
  }
}

# GROUP CENTRES
# A centre is the mean of its spares' centres in the database. The list's centre, written to 1 nm, must agree
# where no spare of the group is missing or moved; those already fail on their own.
set centres {}
dict for {group item} $groups {
  lassign $item listed_x listed_y
  set sum_x 0.0
  set sum_y 0.0
  set members 0
  dict for {name inst} $found {
    lassign [dict get $planned $name] kind master spare_group
    if {$kind ne "spare" || $spare_group ne $group} continue
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr members
  }
  if {$members == 0} {
    fail group "$group has no spare in the database"
    continue
  }
  set x [expr {$sum_x / $members}]
  set y [expr {$sum_y / $members}]
  lappend centres [list $group $x $y]
  if {![dict exists $disturbed $group] && (abs($x - $listed_x) > 0.002 || abs($y - $listed_y) > 0.002)} {
    fail group [format "%s centre %.3f %.3f, listed %.3f %.3f" $group $x $y $listed_x $listed_y]
  }
}

# FUNCTION CELLS
set function 0
set unplaced 0
set worst ""
set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isFiller]} continue
  if {[string match FILLER* $master_name] || [string match TAPCELL* $master_name] || [string match TIE* $master_name]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr function
  lassign [centre $inst] x y
  set near ""
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$near eq "" || $distance < [lindex $near 0]} {
      set near [list $distance $group]
    }
  }
  if {$near eq ""} continue
  lassign $near distance group
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance [$inst getName] $group]
  }
  if {$distance > $reach_limit} {
    lappend over [list $distance [$inst getName] $group]
  }
}
if {$unplaced > 0} {
  fail unplaced "$unplaced function cells are not placed"
}
if {$function == 0} {
  fail function "$odb_file holds no placed function cell"
}
if {[llength $centres] == 0} {
  fail reach "no group has a centre to measure from"
}
foreach item [lsort -real -decreasing -index 0 $over] {
  lassign $item distance cell group
  fail reach [format "%s %.2f um, nearest group %s" $cell $distance $group]
}

# REPORT
set masters [dict create]
dict for {name inst} $found {
  if {[lindex [dict get $planned $name] 0] eq "spare"} {
    dict incr masters [[$inst getMaster] getName]
  }
}
set share [expr {$function > 0 ? 100.0 * $spare_count / $function : 0.0}]
set counts [format "%d groups, %d spares (%d in use), %d ties, %d function cells, spares %.2f%% of function cells" \
  [dict size $groups] $spare_count [dict size $used] $tie_count $function $share]
puts "check_spares: $counts"
set by_cell {}
foreach master [lsort [dict keys $masters]] {
  lappend by_cell "$master [dict get $masters $master]"
}
puts "check_spares: $inputs spare inputs and $outputs spare outputs seen"
puts "check_spares: spares by cell: [join $by_cell {, }]"
if {$worst ne ""} {
  lassign $worst distance cell group
  set reach [format "worst reach %.2f um, at %s, nearest group %s, limit %s um" $distance $cell $group $reach_limit]
} else {
  set reach "no reach measured"
}
puts "check_spares: $reach"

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
  puts "check_spares: $level FAIL [join $tally {, }]; $counts; $reach"
  exit 1
}
puts "check_spares: $level PASS $counts; $reach"
