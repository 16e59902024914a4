proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SLICE ROWS AND CHANNELS
proc slice_rows_and_channels {} {
  global block rows channels
  set rows {}
  set channels {}
  set slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "guillemot_slice"} continue
    set box [$inst getBBox]
    lappend slice_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
  }
  set rows [lsort -unique $rows]
  set edges [lsort -real -unique [concat [lmap box $slice_boxes {lindex $box 0}] [lmap box $slice_boxes {lindex $box 2}]]]
  for {set index 1} {$index < [llength $edges] - 1} {incr index 2} {
    lappend channels [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
  }
}

# CHANNEL BUFFERS
# A net from the spine to a cell in the north or south margin crosses a slice on M7 alone, where no buffer can
# stand, and the routed wire broke the slew limit that the placement estimate had met. Each such net gets a
# buffer in the nearest channel, halfway up the slice row, for its loads beyond the row. A weak buffer that
# drives a long net elsewhere is sized up.
# Buffers are named from prefix, and a net counts where its worst slew exceeds the fraction of the limit.
proc channel_buffers {prefix fraction} {
  global block rows channels
  set channel_buffer BUFx6f_ASAP7_75t_R
  set slew_limit [expr {$fraction * [sta::max_slew_check_limit]}]
  set channel_buffers 0
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      set worst [expr {max($worst, $slew)}]
      lappend loads $iterm
    }
    if {$worst <= $slew_limit} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_y [microns $driver_y]
    set crossed [dict create]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set y [microns $y]
      foreach row $rows {
        lassign $row bottom top
        if {($driver_y > $top && $y < $bottom) || ($driver_y < $bottom && $y > $top)} {
          dict lappend crossed $row $iterm
        }
      }
    }
    if {[dict size $crossed] > 0} {
      dict for {row iterms} $crossed {
        set sum 0.0
        foreach iterm $iterms {
          lassign [$iterm getAvgXY] found x y
          set sum [expr {$sum + [microns $x]}]
        }
        set mean_x [expr {$sum / [llength $iterms]}]
        set channel [lindex $channels 0]
        foreach x $channels {
          if {abs($x - $mean_x) < abs($channel - $mean_x)} {
            set channel $x
          }
        }
        set y [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
        insert_buffer -net [get_nets [$net getName]] -load_pins [lmap iterm $iterms {get_pins [pin_name $iterm]}] \
          -buffer_cell $channel_buffer -location [list $channel $y] -buffer_name ${prefix}_$channel_buffers \
          -net_name ${prefix}_net_$channel_buffers
        utl::report [format "Channel buffer %d on %s at (%.1f, %.1f) for %d loads, slew %.0f ps" $channel_buffers \
          [$net getName] $channel $y [llength $iterms] $worst]
        incr channel_buffers
      }
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx(2|3)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
        utl::report [format "Resized %s from %s on %s, slew %.0f ps" [$inst getName] $master [$net getName] $worst]
        incr resized
      }
    }
  }
  utl::report "Channel buffers: $channel_buffers, resized drivers: $resized"
}
