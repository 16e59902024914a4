# WIRES BETWEEN A SCRATCH DESIGN AND THE DATABASE
# The held-wiring route (flow/eco_held_route.tcl) returns its result as DEF. These procedures read the regular
# wiring of nets from a DEF file and write it into the database's nets with the wire encoder.

# The NETS section, as a dictionary from net name to the words of its ROUTED statement.
proc def_net_routes {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    utl::error FLW 40 "No NETS section in $file"
  }
  set routes [dict create]
  set record {}
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set record $name
      set words($name) {}
    }
    if {$record eq ""} continue
    lappend words($record) {*}[regexp -all -inline {\S+} $line]
    if {[string match "*;" [string trimright $line]]} {
      set all $words($record)
      set at [lsearch -exact $all ROUTED]
      if {$at < 0} {
        dict set routes $record {}
      } else {
        set statement {}
        foreach word [lrange $all [expr {$at + 1}] end] {
          if {$word in {; +}} break
          lappend statement $word
        }
        dict set routes $record $statement
      }
      unset words($record)
      set record {}
    }
  }
  return $routes
}

# The words of a ROUTED statement as paths: {layer {op ...} taper} with ops {point x y ?ext?}, {via name} and
# {rect dx1 dy1 dx2 dy2}, and taper 1 where the path leaves the net's non-default rule. A word that this reader
# does not know stops it.
proc def_paths {statement} {
  set paths {}
  set count [llength $statement]
  set i 0
  set layer [lindex $statement 0]
  set ops {}
  set x ""
  set y ""
  incr i
  set taper 0
  if {[lindex $statement $i] eq "TAPER"} {
    set taper 1
    incr i
  }
  while {$i < $count} {
    set word [lindex $statement $i]
    switch -- $word {
      NEW {
        lappend paths [list $layer $ops $taper]
        set layer [lindex $statement [expr {$i + 1}]]
        set ops {}
        set x ""
        set y ""
        incr i 2
        set taper 0
        if {[lindex $statement $i] eq "TAPER"} {
          set taper 1
          incr i
        }
      }
      ( {
        set close [lsearch -exact -start $i $statement )]
        set values [lrange $statement [expr {$i + 1}] [expr {$close - 1}]]
        if {[llength $values] < 2 || [llength $values] > 3} {
          utl::error FLW 41 "Unread point in a ROUTED statement: [lrange $statement $i $close]"
        }
        lassign $values px py ext
        if {$px eq "*"} { set px $x }
        if {$py eq "*"} { set py $y }
        if {![string is integer -strict $px] || ![string is integer -strict $py]} {
          utl::error FLW 42 "Unread point in a ROUTED statement: [lrange $statement $i $close]"
        }
        set x $px
        set y $py
        if {$ext eq ""} {
          lappend ops [list point $px $py]
        } else {
          lappend ops [list point $px $py $ext]
        }
        set i [expr {$close + 1}]
      }
      RECT {
        set values [lrange $statement [expr {$i + 2}] [expr {$i + 5}]]
        if {[lindex $statement [expr {$i + 1}]] ne "(" || [lindex $statement [expr {$i + 6}]] ne ")"} {
          utl::error FLW 43 "Unread RECT in a ROUTED statement: [lrange $statement $i [expr {$i + 6}]]"
        }
        lappend ops [list rect {*}$values]
        incr i 7
      }
      VIRTUAL - MASK - TAPER - TAPERRULE - STYLE - SHAPE - ) {
        utl::error FLW 44 "ROUTED statement with $word, which this reader does not take"
      }
      default {
        lappend ops [list via $word]
        incr i
      }
    }
  }
  lappend paths [list $layer $ops $taper]
  return $paths
}

# Writes the paths into a net that has no wire. A net with a non-default rule gets the rule's width on every path.
proc encode_paths {net paths} {
  set block [$net getBlock]
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 45 "Net [$net getName] already has a wire"
  }
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer_name ops taper
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 46 "Unknown layer $layer_name on net [$net getName]"
    }
    if {$rule ne "NULL" && !$taper && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
      $encoder newPath $layer ROUTED $layer_rule
    } else {
      $encoder newPath $layer ROUTED
    }
    foreach op $ops {
      switch -- [lindex $op 0] {
        point {
          $encoder addPoint {*}[lrange $op 1 end]
        }
        via {
          set name [lindex $op 1]
          set via [$tech findVia $name]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $name]
            if {$via eq "NULL"} {
              utl::error FLW 47 "Unknown via $name on net [$net getName]"
            }
            $encoder addVia $via
          }
        }
        rect {
          $encoder addRect {*}[lrange $op 1 end]
        }
      }
    }
  }
  $encoder end
}

# The nets whose wiring in the result is not the intended one: a routed net must carry the scratch design's
# wiring, and every other net its wiring from before. A net missing on either side counts.
proc compare_routes {result before routed routed_names} {
  set is_routed [dict create]
  foreach name $routed_names {
    dict set is_routed $name 1
  }
  set wrong {}
  dict for {name words} $result {
    set source [expr {[dict exists $is_routed $name] ? $routed : $before}]
    if {![dict exists $source $name] || [dict get $source $name] ne $words} {
      lappend wrong $name
    }
  }
  dict for {name words} $before {
    if {![dict exists $result $name]} {
      lappend wrong $name
    }
  }
  return $wrong
}

# The nets, other than those named in `routed`, whose wiring in the result differs from the start's or that the
# start lacks.
proc changed_since {start result routed} {
  set is_routed [dict create]
  foreach name $routed {
    dict set is_routed $name 1
  }
  set changed {}
  dict for {name words} $result {
    if {[dict exists $is_routed $name]} continue
    if {![dict exists $start $name] || [dict get $start $name] ne $words} {
      lappend changed $name
    }
  }
  return $changed
}

# The patches that the router added to a held net in the scratch design. The detailed router does not route a held
# net, but it mends a corner or an end of line between a new wire and a held one by a patch on the held net: a path
# of one point and one rectangle. `before` and `after` are the net's paths (def_paths) before and after the scratch
# route. The taper flag, which the scratch design does not keep for the release's non-default rules, is left out of
# the comparison. The result is the added paths; a held net that lost a path or gained anything other than a patch
# stops the stage. flow/eco_route.tcl routes a patched net again rather than copying the patch.
proc added_patches {name before after} {
  set remaining [lmap path $before {lrange $path 0 1}]
  set extra {}
  foreach path $after {
    set at [lsearch -exact $remaining [lrange $path 0 1]]
    if {$at >= 0} {
      set remaining [lreplace $remaining $at $at]
    } else {
      lappend extra $path
    }
  }
  if {[llength $remaining] > 0} {
    utl::error FLW 48 "Held net $name lost [llength $remaining] paths in the scratch route: [lrange $remaining 0 2]"
  }
  foreach path $extra {
    set ops [lindex $path 1]
    if {[llength $ops] != 2 || [lindex $ops 0 0] ne "point" || [llength [lindex $ops 0]] != 3
        || [lindex $ops 1 0] ne "rect"} {
      utl::error FLW 49 "Held net $name gained wiring other than a patch in the scratch route: $path"
    }
  }
  return $extra
}

