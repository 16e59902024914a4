# SPARE CELLS
# Spares, their tie cells and tie nets join a released routed database. Fill comes out here and goes in again at
# the fill stage, so that it gives way only where a spare stands; the tie nets are routed with every released wire
# held (flow/eco_route.tcl).
set checkpoint start
source flow/load.tcl
source flow/spare_mix.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {int(round($value * $::dbu))}] }

foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    utl::error FLW 70 "The start database already holds a cell named ${spare_prefix}*: [$inst getName]"
  }
}

# FUNCTION CELLS
# Every standard cell but fill, taps and ties is a cell of the function.
proc is_function {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![$master isFiller] && ![string match TAPCELL* [$master getName]] && ![string match TIE* [$master getName]]}]
}
set function {}
foreach inst [$block getInsts] {
  if {[is_function $inst]} {
    set box [$inst getBBox]
    lappend function [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [$inst getName]]
  }
}
utl::report "Spares: [llength $function] function cells at $level"

# STANDARD-CELL AREA
# The rows, which the floorplan cut around every macro and its halo, are joined into rectangles: rows next to each
# other with the same span in x form one.
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set rectangles {}
dict for {span heights} $spans {
  lassign $span x0 x1
  set heights [lsort -integer -index 0 $heights]
  lassign [lindex $heights 0] y0 y1
  foreach height [lrange $heights 1 end] {
    lassign $height low high
    if {$low == $y1} {
      set y1 $high
    } else {
      lappend rectangles [list [um $x0] [um $y0] [um $x1] [um $y1]]
      lassign $height y0 y1
    }
  }
  lappend rectangles [list [um $x0] [um $y0] [um $x1] [um $y1]]
}
utl::report "Spares: the rows form [llength $rectangles] rectangles of standard-cell area"

# GRID
# Each rectangle is cut into nx by ny equal parts, with a group point at the centre of each. A cell in a part is
# then at most half the part's width plus half its height from the point (Manhattan), which the grid holds to
# spare_grid_reach; nx and ny give the fewest parts that do. The margin to the 30 um bound is for the spread of
# a group around its point.
proc parts {width height reach} {
  set best {}
  for {set nx 1} {$nx <= 200} {incr nx} {
    set rest [expr {$reach - $width / (2.0 * $nx)}]
    if {$rest <= 0} continue
    set ny [expr {max(1, int(ceil($height / (2.0 * $rest) - 1e-9)))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  return $best
}
set points {}
foreach rectangle $rectangles {
  lassign $rectangle x0 y0 x1 y1
  lassign [parts [expr {$x1 - $x0}] [expr {$y1 - $y0}] $spare_grid_reach] nx ny
  set dx [expr {($x1 - $x0) / $nx}]
  set dy [expr {($y1 - $y0) / $ny}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set px [expr {$x0 + ($i + 0.5) * $dx}]
      set py [expr {$y0 + ($j + 0.5) * $dy}]
      set served {}
      set k 0
      foreach cell $function {
        lassign $cell cx cy
        if {$cx >= $x0 + $i * $dx && $cx < $x0 + ($i + 1) * $dx && $cy >= $y0 + $j * $dy && $cy < $y0 + ($j + 1) * $dy} {
          lappend served $k
        }
        incr k
      }
      # A part without a function cell gets no group.
      if {[llength $served] > 0} {
        lappend points [list $px $py $served]
      }
    }
  }
}
utl::report "Spares: [llength $points] grid points have function cells in their part"

# A point is left out where each cell of its part is within the grid's reach of another kept point, the points
# that serve fewest cells first.
proc distance {ax ay bx by} { return [expr {abs($ax - $bx) + abs($ay - $by)}] }
set order [lsort -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $points]
set kept $order
foreach point $order {
  lassign $point px py served
  set others {}
  foreach other $kept {
    if {$other ne $point} {
      lappend others $other
    }
  }
  set needed 0
  foreach k $served {
    lassign [lindex $function $k] cx cy
    set near 0
    foreach other $others {
      if {[distance $cx $cy [lindex $other 0] [lindex $other 1]] <= $spare_grid_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set kept $others
  }
}
set points [lsort -real -index 1 [lsort -real -index 0 $kept]]
utl::report "Spares: [llength $points] groups after the points that no cell needs are left out"

# GROUP TYPES
# Each function cell belongs to its nearest point. A point whose cells are all buffers and inverters (repeaters,
# port buffers and clock balance buffers) gets the level's repeater group where the level has one; any other
# gets the logic group.
set has_logic [lrepeat [llength $points] 0]
foreach cell $function {
  lassign $cell cx cy cell_name
  set near ""
  set k 0
  foreach point $points {
    set d [distance $cx $cy [lindex $point 0] [lindex $point 1]]
    if {$near eq "" || $d < [lindex $near 0]} {
      set near [list $d $k]
    }
    incr k
  }
  set master [[[$block findInst $cell_name] getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
    lset has_logic [lindex $near 1] 1
  }
}
set kinds {}
foreach logic $has_logic {
  lappend kinds [expr {$logic || ![dict exists $spare_mix $level repeaters] ? "logic" : "repeaters"}]
}

# RELEASED M2
# No released wire may be rerouted, so a spare goes where the released M2 leaves its pins free: a flop, whose own
# M2 shapes would short a wire above it, only where no released M2 crosses its outline, and every other cell where
# fewest M2 tracks are taken above it. The wiring is read from the released final DEF.
source flow/eco_wires.tcl
set row_boxes [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
proc row_of {y} {
  global row_height first_row
  set base [$first_row yMin]
  return [expr {$base + int(floor(double($y - $base) / $row_height)) * $row_height}]
}
set taken_m2 [dict create]
proc take_m2 {x0 x1 y} {
  global taken_m2
  dict lappend taken_m2 [row_of $y] [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y]
}
set m2_vias {VIA12 VIA23 via1_ via2_}
dict for {name statement} [def_net_routes $::env(SPARE_START_DEF)] {
  if {[llength $statement] == 0} continue
  foreach path [def_paths $statement] {
    lassign $path layer ops
    set last ""
    foreach op $ops {
      switch -- [lindex $op 0] {
        point {
          set point [lrange $op 1 2]
          if {$layer eq "M2" && $last ne ""} {
            lassign $last lx ly
            lassign $point x y
            if {$ly == $y} {
              take_m2 $lx $x $y
            } else {
              for {set row [row_of [expr {min($ly, $y)}]]} {$row <= [row_of [expr {max($ly, $y)}]]} {incr row $row_height} {
                take_m2 $x $x [expr {$row + $row_height / 2}]
              }
            }
          }
          set last $point
        }
        via {
          set via [lindex $op 1]
          set lands 0
          foreach prefix $m2_vias {
            if {[string match ${prefix}* $via]} {
              set lands 1
            }
          }
          if {$lands || $layer eq "M2"} {
            lassign $last x y
            take_m2 [expr {$x - 50}] [expr {$x + 50}] $y
          }
        }
        rect {
          if {$layer eq "M2"} {
            lassign $last x y
            lassign [lrange $op 1 4] dx0 dy0 dx1 dy1
            take_m2 [expr {$x + $dx0}] [expr {$x + $dx1}] [expr {$y + ($dy0 + $dy1) / 2}]
          }
        }
      }
    }
  }
}
utl::report "Spares: released M2 read in [dict size $taken_m2] rows"

# FREE SITES
# Fill is out, and released cells are held where they are.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set occupied [dict create]
proc occupy {y x0 x1} {
  global occupied
  dict lappend occupied $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    occupy $y [$box xMin] [$box xMax]
  }
}

# Per site of a row: whether it is free, and how many M2 tracks are taken above it.
set site_cache [dict create]
proc row_sites {y} {
  global site_cache row_boxes occupied taken_m2
  if {[dict exists $site_cache $y]} {
    return [dict get $site_cache $y]
  }
  set result {}
  if {[dict exists $row_boxes $y]} {
    foreach segment [dict get $row_boxes $y] {
      lassign $segment x0 x1 orient width
      set count [expr {($x1 - $x0) / $width}]
      set free [lrepeat $count 1]
      if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
          lassign $span a b
          for {set k [expr {max(0, ($a - $x0) / $width)}]} {$k < min($count, ($b - $x0 + $width - 1) / $width)} {incr k} {
            lset free $k 0
          }
        }
      }
      set tracks [lrepeat $count {}]
      if {[dict exists $taken_m2 $y]} {
        foreach wire [dict get $taken_m2 $y] {
          lassign $wire a b track
          set low [expr {max(0, ($a - $x0 - 40) / $width)}]
          set high [expr {min($count - 1, ($b - $x0 + 40) / $width)}]
          for {set k $low} {$k <= $high} {incr k} {
            if {$track ni [lindex $tracks $k]} {
              lset tracks $k [concat [lindex $tracks $k] $track]
            }
          }
        }
      }
      set counts [lmap list $tracks {llength $list}]
      lappend result [list $x0 $orient $width $free $counts]
    }
  }
  dict set site_cache $y $result
  return $result
}

proc mark_used {y x0 sites} {
  global site_cache
  set segments [dict get $site_cache $y]
  set index 0
  foreach segment $segments {
    lassign $segment start orient width free counts
    if {$x0 >= $start && $x0 < $start + [llength $free] * $width} {
      set k [expr {($x0 - $start) / $width}]
      for {set j 0} {$j < $sites} {incr j} {
        lset free [expr {$k + $j}] 0
      }
      lset segments $index [list $start $orient $width $free $counts]
    }
    incr index
  }
  dict set site_cache $y $segments
}

# The cheapest free site near a point: the mean count of taken M2 tracks above the cell, weighted, plus half the
# distance in um, within a window that widens where nothing fits. A flop's own M2 shapes must also clear every released M2
# wire by 40 nm.
proc m2_shapes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc clears_m2 {shapes height x y orient} {
  global taken_m2
  if {![dict exists $taken_m2 $y]} {
    return 1
  }
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set x0 [expr {$x + $x0 - 40}]
    set x1 [expr {$x + $x1 + 40}]
    set y0 [expr {$y + $y0 - 49}]
    set y1 [expr {$y + $y1 + 49}]
    foreach wire [dict get $taken_m2 $y] {
      lassign $wire a b track
      if {$a < $x1 && $b > $x0 && $track > $y0 && $track < $y1} {
        return 0
      }
    }
  }
  return 1
}

proc best_site {master px py flop} {
  global row_height spare_window spare_track_weight
  set width [$master getWidth]
  set shapes [m2_shapes $master]
  foreach scale {1 2 4} {
    set xw [dbu [expr {$spare_window * $scale}]]
    set yw [dbu [expr {$spare_window * $scale / 2.0}]]
    set candidates {}
    for {set y [row_of [expr {$py - $yw}]]} {$y <= $py + $yw} {incr y $row_height} {
      foreach segment [row_sites $y] {
        lassign $segment start orient site free counts
        set sites [expr {($width + $site - 1) / $site}]
        set first [expr {max(0, ($px - $xw - $start) / $site)}]
        set last [expr {min([llength $free] - $sites, ($px + $xw - $start) / $site)}]
        for {set k $first} {$k <= $last} {incr k} {
          if {[lsearch -exact [lrange $free $k [expr {$k + $sites - 1}]] 0] >= 0} continue
          set tracks [tcl::mathop::+ {*}[lrange $counts $k [expr {$k + $sites - 1}]]]
          set x [expr {$start + $k * $site}]
          set distance [um [expr {abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py)}]]
          lappend candidates [list [expr {$spare_track_weight * $tracks / $sites + 0.5 * $distance}] $x $y $orient $sites]
        }
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate cost x y orient
      if {!$flop || [clears_m2 $shapes $row_height $x $y $orient]} {
        return $candidate
      }
    }
  }
  return ""
}

# GROUPS
# Flops are placed first, since they have fewest sites, then the other spares by width. Each run of
# spare_tie_share spares, in order of place, gets a tie cell at its centre.
proc place_cell {name master_name px py flop} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 71 "Spares: no master $master_name"
  }
  set site [best_site $master [dbu $px] [dbu $py] $flop]
  if {$site eq ""} {
    utl::error FLW 74 "Spares: no free site for $name near [format {%.1f %.1f} $px $py]"
  }
  lassign $site cost x y orient sites
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  mark_used $y $x $sites
  return $inst
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set groups {}
set index 0
foreach point $points group_kind $kinds {
  lassign $point px py
  set group [format "g%02d" $index]
  set members {}
  set number 0
  foreach {base tag count} [dict get $spare_mix $level $group_kind] {
    for {set k 0} {$k < $count} {incr k} {
      set master_name ${base}_ASAP7_75t_$tag
      set width [[$db findMaster $master_name] getWidth]
      lappend members [list [format "%s%s_%02d_%s" $spare_prefix $group $number $base] $master_name \
        [regexp {^(DFF|SDF)} $base] $width]
      incr number
    }
  }
  set order [lsort -integer -decreasing -index 3 [lsort -integer -decreasing -index 2 $members]]
  set order [concat [lsearch -all -inline -index 2 $order 1] [lsearch -all -inline -index 2 $order 0]]
  set spares {}
  foreach member $order {
    lassign $member name master_name flop
    lappend spares [place_cell $name $master_name $px $py $flop]
  }
  set spares [lsort -command {apply {{a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $spares]
  set ties {}
  for {set t 0} {$t * $spare_tie_share < [llength $spares]} {incr t} {
    set run [lrange $spares [expr {$t * $spare_tie_share}] [expr {($t + 1) * $spare_tie_share - 1}]]
    set cx 0.0
    set cy 0.0
    foreach inst $run {
      lassign [centre $inst] x y
      set cx [expr {$cx + $x / [llength $run]}]
      set cy [expr {$cy + $y / [llength $run]}]
    }
    lappend ties [list [place_cell ${spare_prefix}${group}_tie$t $spare_tie_master $cx $cy 0] $run]
  }
  lappend groups [list $group $px $py $spares $ties $group_kind]
  incr index
}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne [dict get $start_status [$inst getName]]} {
    utl::error FLW 72 "Spares: [$inst getName] changed its placement status"
  }
}

# TIES
# Every input of a spare is tied low through its run's tie cell, so that nothing toggles; a spare flop's clock,
# data, scan data and scan enable among them, so that it is off the clock tree and the scan chains. Every output
# is left open.
set added {}
foreach group $groups {
  lassign $group name px py spares ties
  foreach inst $spares {
    lappend added [list $inst $name spare]
  }
  foreach tie $ties {
    lassign $tie tie_inst run
    lappend added [list $tie_inst $name tie]
    set net [odb::dbNet_create $block [$tie_inst getName]_low]
    [$tie_inst findITerm $spare_tie_pin] connect $net
    foreach inst $run {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        } elseif {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
    }
  }
}
global_connect

# REACH
# A group's centre is the mean of its spares' centres. Every function cell's distance to the nearest centre is
# measured, and a reach over spare_reach stops the stage.
set centres {}
foreach group $groups {
  lassign $group name px py spares
  set sx 0.0
  set sy 0.0
  foreach inst $spares {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  lappend centres [list $name [expr {$sx / [llength $spares]}] [expr {$sy / [llength $spares]}]]
}
set worst 0.0
set worst_cell ""
foreach cell $function {
  lassign $cell cx cy cell_name
  set near ""
  foreach centre $centres {
    set d [distance $cx $cy [lindex $centre 1] [lindex $centre 2]]
    if {$near eq "" || $d < $near} {
      set near $d
    }
  }
  if {$near > $worst} {
    set worst $near
    set worst_cell $cell_name
  }
}

# LISTS
set spare_count 0
set tie_count 0
set handle [open $out_dir/spares.txt w]
puts $handle "# Spare cells of $design, release 1.3, written by flow/spares.tcl: kind, instance, cell, group, x and y of the"
puts $handle "# lower left corner in um, orientation. A group line gives the group's centre, the mean of its spares' centres,"
puts $handle "# and its type."
foreach centre $centres group $groups {
  puts $handle [format "group %s %.3f %.3f %s" {*}$centre [lindex $group 5]]
}
foreach item $added {
  lassign $item inst group kind
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %s %s %.3f %.3f %s" $kind [$inst getName] [[$inst getMaster] getName] $group [um $x] [um $y] \
    [$inst getOrient]]
  if {$kind eq "spare"} {
    incr spare_count
  } else {
    incr tie_count
  }
}
close $handle
set handle [open $out_dir/reports/eco_cells.txt w]
foreach item $added {
  lassign $item inst
  puts $handle [list added [$inst getName] [[$inst getMaster] getName] spare]
}
close $handle

set logic_groups [llength [lsearch -all $kinds logic]]
set summary [format "%d groups (%d logic, %d repeater), %d spares and %d tie cells (%d cells added) beside %d function cells (%.2f%%); worst reach %.1f um, at %s" \
  [llength $groups] $logic_groups [expr {[llength $groups] - $logic_groups}] $spare_count $tie_count [expr {$spare_count + $tie_count}] [llength $function] \
  [expr {100.0 * $spare_count / [llength $function]}] $worst $worst_cell]
utl::report "Spares: $summary"
set handle [open $out_dir/reports/spares.rpt w]
puts $handle $summary
puts $handle "grid reach $spare_grid_reach um, limit $spare_reach um, site window $spare_window um, one tie for every $spare_tie_share spares"
foreach rectangle $rectangles {
  puts $handle [format "rectangle %.3f %.3f %.3f %.3f" {*}$rectangle]
}
close $handle
if {$worst > $spare_reach} {
  utl::error FLW 73 "Spares: $worst_cell lies [format %.1f $worst] um from the nearest group, over $spare_reach um"
}
write_db $out_dir/spares.odb
