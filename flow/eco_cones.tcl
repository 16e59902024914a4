set checkpoint synth
source flow/load.tcl
set block [ord::get_db_block]

# REGISTERS OF THE CHANGE
# New registers are those of the patched netlist that the released one lacks. A changed register keeps its name,
# so it is listed here: the read data and error flops of the APB slave, whose next state now depends on the new
# register's offset. Every other register keeps its next-state function, which the equivalence check of sign-off
# proves on the patched layout.
#
# Only the new registers' cones are followed and copied. A changed register keeps its released cone and gets the
# patch that flow/eco_insert.tcl writes at its D pin: copying the resynthesized read multiplexer beside the old one
# overflowed the global routes in the spine (Release 1.1 record, section Why 17d's route does not end).
set changed_patterns {
  {u_registers.apb_prdata\[([0-9]|1[0-5])\]\$.*}
  {u_registers.apb_pslverr\$.*}
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

set released {}
set handle [open $::env(RELEASED_NETLIST)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*DFFHQNx\d_ASAP7_75t_\S+\s+\\?(\S+)\s+\($} $line -> name]} {
    dict set released $name 1
  }
}
close $handle

set targets {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set kind ""
  if {![dict exists $released $name]} {
    set kind new
  }
  foreach pattern $changed_patterns {
    if {[regexp "^$pattern\$" $name]} {
      set kind changed
    }
  }
  if {$kind ne ""} {
    lappend targets [list $inst $kind]
  }
}

# FAN-IN CONES
# A cone is followed back from each register's D pin to register outputs, ports and the slices. Tie cells belong
# to the cone, because the released layout has its own.
set cells [dict create]
set boundary [dict create]
set work {}
foreach target $targets {
  if {[lindex $target 1] eq "new"} {
    lappend work [[[lindex $target 0] findITerm D] getNet]
  }
}
set seen [dict create]
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set net_name [$net getName]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1

  set bterms [$net getBTerms]
  if {[llength $bterms] > 0 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
    dict set boundary $net_name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 20 "Net $net_name in a changed cone has no driver"
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    dict set boundary $net_name [list pin [string map {\\ {}} [$inst getName]] [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    set pin_net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend work $pin_net
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# RESULT
set handle [open $out_dir/cones.tcl w]
foreach target $targets {
  lassign $target inst kind
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  puts $handle [list register [string map {\\ {}} [$inst getName]] $kind [[$inst getMaster] getName] $pins]
}
dict for {name cell} $cells {
  puts $handle [list cell $name {*}$cell]
}
dict for {name source} $boundary {
  puts $handle [list boundary $name {*}$source]
}
close $handle

set counts [dict create new 0 changed 0]
foreach target $targets {
  dict incr counts [lindex $target 1]
}
utl::report "ECO cones: [dict get $counts new] new and [dict get $counts changed] changed registers,\
  [dict size $cells] cells, [dict size $boundary] boundary nets"
