# COEFFICIENT HANDSHAKE ECO (release 1.4)
# Release 1.4 changes three functions of the coefficient transfer's pixel side, all in release 1.3's routed top:
#   take       = request_sync && !acknowledge && guard_done      (guard_done in the place of awake)
#   acknowledge <= pixel_reset_n && request_sync                 (awake no longer holds it back)
#   coef_idle  = !request_sync && !acknowledge && guard_done
# The fix is made in metal with spare cells. Every input pin of a logic cell in the take cones (the lane registers
# and coef_write) that reads awake, straight or through repair's buffers, moves to a spare buffer driven by the
# status transfer's guard_done, the acknowledge cone's awake
# pin moves to the pixel reset that the same gate already reads, and a spare AO21 puts guard_done into coef_idle
# ahead of its loads. Nets whose pins change lose their wires and are routed with every other wire held
# (flow/eco_route.tcl).
set checkpoint start
source flow/load.tcl
source flow/spare_mix.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 90 "Coefficient ECO: no cell $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SIGNAL ROOTS
# A net's root is the net that its chain of buffers starts from, so that a buffered copy of awake is still awake.
proc root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The flop's Q net: synthesis maps each register to a QN flop and an inverter.
proc register_net {register} {
  set output [[find_inst $register] findITerm QN]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 91 "Coefficient ECO: $register drives [llength $loads] inverters, one expected"
  }
  return [lindex $loads 0]
}

# CONES
# The input pins of the logic in front of a register's D pin, back to registers and ports.
proc cone_pins {register} {
  set pins {}
  set seen [dict create]
  set todo [list [[find_inst $register] findITerm D]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register $inst] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pins $input
        lappend todo $input
      }
    }
  }
  return $pins
}

# Only the pins of logic cells move. A buffer that repair put on the signal can also feed logic outside the cones,
# so its input stays where it is, and it keeps the loads that do not move.
proc pins_from {pins root} {
  set found {}
  foreach iterm $pins {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    if {[root_of [$iterm getNet]] eq $root} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SIGNALS
set awake [$block findNet awake]
set guard [register_net {u_status_transfer.guard_done$_SDFF_PN0_}]
if {$awake eq "NULL"} {
  utl::error FLW 92 "Coefficient ECO: no net awake"
}
utl::report "Coefficient ECO: guard_done is net [$guard getName]"

# TAKE CONES
set take_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_coef_transfer\.coef_(write|address|lane|data)(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    lappend take_registers [$inst getName]
  }
}
set take_pins {}
foreach register $take_registers {
  foreach iterm [pins_from [cone_pins $register] $awake] {
    if {$iterm ni $take_pins} {
      lappend take_pins $iterm
    }
  }
}
set acknowledge_register {u_coef_transfer.acknowledge$_SDFF_PN0_}
set acknowledge_pins [pins_from [cone_pins $acknowledge_register] $awake]
utl::report "Coefficient ECO: [llength $take_registers] take registers, [llength $take_pins] pins on awake in their\
  cones, [llength $acknowledge_pins] in the acknowledge cone"
if {[llength $take_registers] != 43 || [llength $acknowledge_pins] != 1} {
  utl::error FLW 93 "Coefficient ECO: 43 take registers and one awake pin in the acknowledge cone expected"
}
foreach iterm $acknowledge_pins {
  if {$iterm in $take_pins} {
    utl::error FLW 94 "Coefficient ECO: [pin_name $iterm] lies in both the take and the acknowledge cones"
  }
}

# SPARES
# The nearest free spare of a cell, by the distance between centres.
set used {}
proc nearest_spare {masters x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]] || [$inst getName] in $::used} continue
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 95 "Coefficient ECO: no free spare of $masters"
  }
  lappend ::used [$best getName]
  return $best
}

proc mean_place {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# REWIRING
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  touch $net
  $iterm disconnect
  $iterm connect $net
}

# Spare inputs that a function takes leave their tie net.
proc free_spare_pin {iterm net} {
  move_pin $iterm $net
}

# guard_done to the take cones, through a spare buffer at their mean place
set guard_copy [odb::dbNet_create $block coef_take_guard]
set buffer [nearest_spare {BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L} {*}[mean_place $take_pins]]
free_spare_pin [$buffer findITerm A] $guard
[$buffer findITerm Y] connect $guard_copy
foreach iterm $take_pins {
  move_pin $iterm $guard_copy
}

# The acknowledge gate reads the pixel reset already, so that copy replaces awake.
foreach iterm $acknowledge_pins {
  set gate [$iterm getInst]
  set reset_pin ""
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[root_of [$input getNet]] getName] eq "pixel_reset_n"} {
      set reset_pin $input
    }
  }
  if {$reset_pin eq ""} {
    utl::error FLW 96 "Coefficient ECO: the acknowledge gate [$gate getName] reads no pixel_reset_n"
  }
  move_pin $iterm [$reset_pin getNet]
}

# coef_idle through a spare AO21 whose B input stays tied low
set idle [$block findNet coef_idle]
set idle_driver [driver_of $idle]
set idle_gate [$idle_driver getInst]
set handshake_idle [odb::dbNet_create $block coef_idle_handshake]
set and_gate [nearest_spare {AO21x1_ASAP7_75t_L} {*}[centre $idle_gate]]
touch $idle
touch $handshake_idle
$idle_driver disconnect
$idle_driver connect $handshake_idle
free_spare_pin [$and_gate findITerm A1] $handshake_idle
free_spare_pin [$and_gate findITerm A2] $guard_copy
[$and_gate findITerm Y] connect $idle

# WIRES
# Every net whose pins changed is routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# REPORTS
set handle [open $out_dir/reports/eco_cells.txt w]
foreach name $used {
  set inst [$block findInst $name]
  puts $handle [list used $name [[$inst getMaster] getName] spare]
}
close $handle
set handle [open $out_dir/reports/coef_reset_eco.txt w]
puts $handle "guard_done net [$guard getName], copy [$guard_copy getName] from [$buffer getName]"
puts $handle "coef_idle from [$and_gate getName], handshake idle from [$idle_gate getName]"
foreach iterm $take_pins {
  puts $handle [list take [pin_name $iterm]]
}
foreach iterm $acknowledge_pins {
  puts $handle [list acknowledge [pin_name $iterm] [[$iterm getNet] getName]]
}
foreach name [lsort [dict keys $touched]] {
  puts $handle [list net $name]
}
close $handle
utl::report "Coefficient ECO: spares used: $used; [dict size $touched] nets to route"
write_db $out_dir/patch.odb
