set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $::env(VIEW_DIR)
set source_dir $::env(BUILD_DIR)/$level
source flow/kit.tcl
source flow/$level.cfg.tcl
source flow/view_liberty.tcl
set_thread_count $::env(THREADS)
file mkdir $view_dir

# TABLE INDICES
# Transitions in ps, loads in fF. The reasons for each range are in the run record (Timing models).
# Slice: inputs up to the kit's 320 ps limit, which the top's repair holds every slice pin to; the clock pin
# from 16 to 40 ps around the top tree's 18 to 37 ps; loads around the 0.6 to 20 fF that the top hangs on a slice
# output. Top: inputs from a fast driver up to 320 ps; the clock pins around the 10 to 39 ps that the hand-off's
# BUFx4 gives at FF and SS; loads around the hand-off's 5 fF. The points lie close enough for the tables to be
# read between them within a fraction of a ps, which the APB paths of the top need.
if {$level eq "slice"} {
  set index [dict create input {5 10 20 30 40 60 80 120 160 200 240 280 320} clock {16 20 24 28 32 36 40} \
    load {0.5 1 2 3 4 6 8 12 16 20 24 32}]
} else {
  set index [dict create input {5 10 20 30 40 60 80 120 160 200 240 280 320} clock {8 12 16 20 24 30 36 42 48} \
    load {1 1.5 2 3 5 7.5 10 15 20}]
}
set input_index [dict get $index input]
set clock_index [dict get $index clock]
set load_index [dict get $index load]

# LIBRARIES
# One corner a session. The top reads the slices' views named by BLOCK_VIEWS.
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_libs [dict create $corner [list [string map [list CORNER $corner] $::env(BLOCK_VIEWS)]]]
}
foreach lib [concat [cell_libs $corner $vts] $macro_libs [dict get $block_libs $corner]] {
  read_liberty $lib
}
read_db $source_dir/final.odb
set spef $source_dir/final.spef

# CONSTRAINTS
# The mode's own SDC, read before the tree is taken as built, so that every port delay counts from the clock
# edge at the block's pin. The driving cell and port loads are left out, because each condition sets a
# transition and a load. Uncertainty belongs to the level above, which adds its own.
set sdc constraints/$design.$mode.sdc
set handle [open $sdc]
set text [read $handle]
close $handle
set view_sdc $view_dir/${design}_${mode}_$corner.sdc
set handle [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $handle $line
  }
}
close $handle
set clock_tree_built 0
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# PORTS AND THEIR DELAYS
# The port delays and the clock of each port are read back from the constraints as OpenSTA holds them.
set written_sdc $view_dir/${design}_${mode}_${corner}_read.sdc
write_sdc -no_timestamp $written_sdc
set handle [open $written_sdc]
set port_delays [dict create]
set port_max_delays [dict create]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*)\[get_ports \{([^\}]+)\}\]$} \
      $line -> kind value clock options port]} {
    if {[string match *-reference_pin* $options] || [string match *-clock_fall* $options]} {
      utl::error FLW 41 "$port: a delay with a reference pin or on the falling clock edge is not characterized"
    }
    set sides [expr {[string match *-max* $options] ? "max" : ([string match *-min* $options] ? "min" : "max min")}]
    set edges [expr {[string match *-rise* $options] ? "rise" : ([string match *-fall* $options] ? "fall" : "rise fall")}]
    foreach side $sides {
      foreach edge $edges {
        if {[dict exists $port_delays $port clock] && [dict get $port_delays $port clock] ne $clock} {
          utl::error FLW 42 "$port has delays on two clocks"
        }
        dict set port_delays $port clock $clock
        dict set port_delays $port kind $kind
        dict set port_delays $port $side $edge $value
      }
    }
  } elseif {[regexp {^set_max_delay (.*-from .*) ([-0-9.]+)$} $line -> options value]} {
    if {[regexp {\-(to|through) } $options]} continue
    foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $options] {
      dict set port_max_delays $port $value
    }
  }
}

set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_of_port [get_full_name $source] [get_full_name $clock]
  }
}
set clock_ports [lsort [dict keys $clock_of_port]]
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS} || $name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
set clock_port_objects [get_ports $clock_ports]
utl::report "Characterize $level $mode $corner: [llength $data_inputs] inputs, [llength $data_outputs] outputs, clocks $clock_ports"

proc period {clock} {
  return [get_property [get_clocks $clock] period]
}

# CONDITIONS
# set_load after the parasitics are read leaves the port's net timed without them, so the SPEF is read again
# after each load.
proc set_condition {input_slew clock_slew load} {
  global data_inputs data_outputs clock_port_objects spef
  if {$input_slew ne ""} {
    set_input_transition $input_slew $data_inputs
  }
  set_input_transition $clock_slew $clock_port_objects
  if {$load ne ""} {
    set_load $load $data_outputs
    read_spef $spef
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# The first condition also checks that every port path is of a kind that the view can hold.
set_condition [lindex $input_index 0] [lindex $clock_index 0] [lindex $load_index 0]
if {[llength [find_timing_paths -from $data_inputs -to $data_outputs -unconstrained -group_path_count 1]] > 0} {
  utl::error FLW 43 "a path runs from an input to an output, and combinational arcs are not characterized"
}
# A port with no path at the first condition (an unread input) is left untimed, since the slack that OpenSTA
# gives such a port is not a path's.
set timed_ports {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
      lappend timed_ports $name
      if {[$end is_path_delay]} {
        if {![dict exists $port_max_delays $name]} {
          utl::error FLW 44 "$name ends in a path delay that is not set from the port"
        }
        continue
      }
      if {![$end is_check] && ![$end is_gated_clock]} {
        utl::error FLW 46 "$name ends at a path that is neither a register check nor a clock gate"
      }
      set clock [get_full_name [$end target_clk]]
      if {![dict exists $port_delays $name clock] || $clock ne [dict get $port_delays $name clock]} {
        utl::error FLW 45 "$name is captured by $clock, not by the clock of its input delay"
      }
    }
  }
}
foreach port $data_outputs {
  set name [get_full_name $port]
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
    lappend timed_ports $name
    if {![$end is_output_delay] || [get_full_name [$end target_clk]] ne [dict get $port_delays $name clock]} {
      utl::error FLW 47 "$name is not an output delay of its own clock"
    }
  }
}

# CONSTRAINTS AT THE INPUTS
# The level's own derates stay in, as sign-off derates no check arc of a block. A setup value is the capture edge,
# less the slack and the input delay: the latest arrival at the pin, counted back from the edge. A hold value is
# the input delay less the slack. A port bounded by a set_max_delay counts from that bound instead of the period.
set pins [dict create]
foreach port $data_inputs {
  dict set pins [get_full_name $port] limit [list max_transition [lindex $input_index end]]
}
foreach port $clock_port_objects {
  dict set pins [get_full_name $port] limit [list max_transition [lindex $clock_index end]]
}
# An output's own net inside the block is in its delay tables, so the pin adds no capacitance of its own.
foreach port $data_outputs {
  dict set pins [get_full_name $port] limit [list max_capacitance [lindex $load_index end]]
  dict set pins [get_full_name $port] capacitance {0.0 0.0}
}

# An input's capacitance is its net inside the block, wire and pins, early and late.
set scene [sta::cmd_scene]
foreach port [concat $data_inputs $clock_port_objects] {
  set net [[[sta::find_pin [get_full_name $port]] term] net]
  if {$net eq "NULL"} continue
  set early [sta::capacitance_sta_ui [$net capacitance $scene min]]
  set late [sta::capacitance_sta_ui [$net capacitance $scene max]]
  dict set pins [get_full_name $port] capacitance [list $early $late]
}

set constraint_rows [dict create]
foreach input_slew $input_index {
  foreach clock_slew $clock_index {
    set_condition $input_slew $clock_slew ""
    foreach port $data_inputs {
      set name [get_full_name $port]
      if {$name ni $timed_ports} continue
      set clock [dict get $port_delays $name clock]
      set edge_time [expr {[dict exists $port_max_delays $name] ? [dict get $port_max_delays $name] : [period $clock]}]
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if {$slack ne "INF"} {
          dict lappend constraint_rows [list $name setup $edge] [expr {$edge_time - $slack - [dict get $port_delays $name max $edge]}]
        }
        set slack [get_property $port slack_min_$edge]
        if {$slack ne "INF"} {
          dict lappend constraint_rows [list $name hold $edge] [expr {[dict get $port_delays $name min $edge] - $slack}]
        }
      }
    }
  }
}

# Each table must hold every condition, so a port timed at some conditions only stops the run.
set expected [expr {[llength $input_index] * [llength $clock_index]}]
dict for {key values} $constraint_rows {
  lassign $key name arc edge
  dict set pins $name clock [dict get $port_delays $name clock]
  if {[llength $values] != $expected} {
    utl::error FLW 48 "$name $arc $edge is timed at [llength $values] of $expected conditions"
  }
  set rows {}
  for {set row 0} {$row < [llength $input_index]} {incr row} {
    set first [expr {$row * [llength $clock_index]}]
    lappend rows [lmap value [lrange $values $first [expr {$first + [llength $clock_index] - 1}]] {format %.4f $value}]
  }
  dict set pins $name $arc $edge $rows
}

# CLOCK TREE PATHS
# The slice gives the earliest and the latest arrival over its registers. The top gives the early and late
# latency of the reference register of its port budgets, chosen as the constraints choose it once the tree is
# built, since the chip balances its clock to that register.
set references [dict create]
if {$level eq "top"} {
  set_condition "" [lindex $clock_index 1] ""
  set clock_tree_built 1
  at_level_registers clk_pix
  at_mean_arrival clk_apb
  set clock_tree_built 0
  dict set references clk_pix [lindex $::clock_reference(clk_pix) 0]
  foreach key [array names ::clock_arrival::chosen clk_apb,*] {
    dict set references clk_apb [string range $key [string length clk_apb,] end]
  }
  dict for {clock reference} $references {
    utl::report "Characterize $level $mode $corner: $clock tree path at $reference"
  }
}

# The path iterator reads arrivals as they stand, so the search is brought up to date first.
proc tree_arrivals {clock} {
  global level references
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  if {$level eq "top"} {
    set vertices [list [lindex [[get_pins [dict get $references $clock]] vertices] 0]]
  } else {
    set vertices {}
    foreach pin [sta::all_registers -clock_pins] {
      lappend vertices [lindex [$pin vertices] 0]
    }
  }
  set found [dict create]
  foreach vertex $vertices {
    foreach edge {rise fall} {
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
          if {[lindex $key 0] ne $clock || [lindex $key 2] ne $edge} continue
          set time [sta::time_sta_ui $time]
          if {![dict exists $found $side $edge] || ($side eq "min" ? $time < [dict get $found $side $edge] : \
              $time > [dict get $found $side $edge])} {
            dict set found $side $edge $time
          }
        }
      }
    }
  }
  return $found
}

set tree_values [dict create]
foreach clock_slew $clock_index {
  set_condition "" $clock_slew ""
  foreach port $clock_port_objects {
    set clock [dict get $clock_of_port [get_full_name $port]]
    if {$level eq "top" && ![dict exists $references $clock]} continue
    set arrivals [tree_arrivals $clock]
    foreach side {min max} {
      foreach edge {rise fall} {
        if {![dict exists $arrivals $side $edge]} {
          utl::error FLW 49 "no $side $edge arrival of $clock at its registers"
        }
        dict lappend tree_values [list [get_full_name $port] tree_$side $edge] [format %.4f [dict get $arrivals $side $edge]]
      }
    }
  }
}
dict for {key values} $tree_values {
  dict set pins {*}$key $values
}

# DELAYS AT THE OUTPUTS
# Delays are nominal, because the level above derates every cell, a block's view too, by its own 5%. The kit's
# pins have smaller capacitances in early analysis than in late, so even at nominal an output's early arrival
# lies below its late one, and the view carries a late and an early table.
unset_timing_derate

# THE LEVEL ABOVE'S NETS
# A Liberty pin splits a net in two, and the delay calculator then times each part on its own: the block's driver
# into a lumped load, and the pin into the level above's wire. Where the block's own net to the pin is resistive,
# that errs both ways. A lumped load is not shielded by the wire above, so the block's driver is slower into it
# than into the real net, which makes the late arc safe and the early arc late. And a transition that the wire
# above degrades from the pin comes out faster than one degraded over the whole net, since Elmore delays add and
# the degradation grows with their square. With VIEW_CONTEXT, the file that flow/slice_context.tcl writes from the
# level above's netlist and parasitics, the late transition at each output is raised by that square's cross term
# at the largest Elmore delay that the level above hangs on the pin, and the early tables are taken with the
# load hung behind the level above's most resistive wire at that pin, scaled with the load. The delay calculator
# above reads that table at the effective load of its own wire, below the wire's total, which errs early again:
# the early arc is then safe, by up to the table's slope times the shielded part of the load.
set context [dict create]
if {[info exists ::env(VIEW_CONTEXT)]} {
  set handle [open $::env(VIEW_CONTEXT)]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 7} {
      utl::error FLW 60 "$::env(VIEW_CONTEXT): cannot parse '$line'"
    }
    lassign $line port instance near resistance far total elmore
    foreach value [lrange $line 2 end] {
      if {![string is double -strict $value] || $value < 0} {
        utl::error FLW 60 "$::env(VIEW_CONTEXT): cannot parse '$line'"
      }
    }
    if {$total <= 0} {
      utl::error FLW 60 "$::env(VIEW_CONTEXT): $port of $instance has no load"
    }
    if {![dict exists $context $port] || $elmore > [dict get $context $port elmore]} {
      dict set context $port elmore $elmore
    }
    if {![dict exists $context $port resistance] || $resistance > [dict get $context $port resistance]} {
      dict set context $port resistance $resistance
      dict set context $port shape [list [expr {$near / $total}] [expr {$resistance / $total}] [expr {$far / $total}] \
        $instance]
    }
  }
  close $handle
  foreach port $data_outputs {
    set name [get_full_name $port]
    if {$name in $timed_ports && ![dict exists $context $name]} {
      utl::error FLW 61 "$::env(VIEW_CONTEXT) gives no net of the level above at $name"
    }
  }
  utl::report "Characterize $level $mode $corner: the level above's nets at [dict size $context] outputs from $::env(VIEW_CONTEXT)"
}

# The block's own networks of the output nets, from its SPEF, with names in full and coupling to other nets
# grounded, as the delay calculator takes it.
proc output_networks {spef ports} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set names [dict create]
  set units [dict create]
  set networks [dict create]
  set section header
  set block {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$section eq "header"} {
      if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
        dict set units $kind [list $value $unit]
      } elseif {$line eq "*NAME_MAP"} {
        set section map
      } elseif {[string match "*D_NET *" $line]} {
        set section nets
      }
      if {$section ne "nets"} continue
    }
    if {$section eq "map"} {
      if {[regexp {^\*([0-9]+)\s+(\S+)$} $line -> index name]} {
        dict set names $index $name
        continue
      }
      set section nets
    }
    if {[string match "*D_NET *" $line]} {
      set block [list $line]
    } elseif {$line eq "*END"} {
      if {[llength $block] > 0} {
        set port ""
        foreach entry $block {
          if {[regexp {^\*P\s+(\S+)\s+O} $entry -> candidate] && $candidate in $ports} {
            set port $candidate
          }
        }
        if {$port ne ""} {
          dict set networks $port $block
        }
      }
      set block {}
    } elseif {[llength $block] > 0} {
      lappend block $line
    }
  }
  foreach kind {C R} {
    if {![dict exists $units $kind]} {
      utl::error FLW 62 "$spef gives no *${kind}_UNIT"
    }
  }
  set scale [dict create C [expr {[lindex [dict get $units C] 0] * [dict get {PF 1e3 FF 1.0} [lindex [dict get $units C] 1]]}] \
    R [expr {[lindex [dict get $units R] 0] * [dict get {OHM 1.0 KOHM 1e3} [lindex [dict get $units R] 1]]}]]
  set result [dict create]
  dict for {port block} $networks {
    set resolve [list apply {{names token} {
      if {[regexp {^\*([0-9]+)(:.*)?$} $token -> index rest]} {
        if {![dict exists $names $index]} {
          utl::error FLW 63 "no name for *$index"
        }
        return "[dict get $names $index]$rest"
      }
      return $token
    }} $names]
    set net [{*}$resolve [lindex [regexp -all -inline {\S+} [lindex $block 0]] 1]]
    set members [list $port]
    set driver ""
    set caps {}
    set resistors {}
    set section ""
    foreach line [lrange $block 1 end] {
      if {$line in {*CONN *CAP *RES}} {
        set section $line
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      switch $section {
        *CONN {
          if {[lindex $fields 0] eq "*I"} {
            set pin [{*}$resolve [lindex $fields 1]]
            lappend members $pin
            if {[lindex $fields 2] eq "O"} {
              set driver $pin
            }
          }
        }
        *CAP {
          set value [expr {[lindex $fields end] * [dict get $scale C]}]
          set node [{*}$resolve [lindex $fields 1]]
          if {[llength $fields] == 4} {
            set other [{*}$resolve [lindex $fields 2]]
            if {!($node in $members || [string first "$net:" $node] == 0)} {
              set node $other
            }
          }
          lappend caps [list $node $value]
        }
        *RES {
          lappend resistors [list [{*}$resolve [lindex $fields 1]] [{*}$resolve [lindex $fields 2]] \
            [expr {[lindex $fields 3] * [dict get $scale R]}]]
        }
      }
    }
    if {$driver eq ""} {
      utl::error FLW 63 "the net of $port has no driver in $spef"
    }
    dict set result $port [dict create net $net members $members driver $driver caps $caps resistors $resistors]
  }
  return $result
}

# A SPEF of the output nets, each with the level above's wire hung at its pin: a pi of near capacitance,
# resistance and far capacitance, in fF and ohm.
proc context_spef {networks wires name} {
  global design
  set handle [open $name w]
  puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  dict for {port wire} $wires {
    lassign $wire near resistance far
    set network [dict get $networks $port]
    set net [dict get $network net]
    set total [expr {$near + $far}]
    foreach entry [dict get $network caps] {
      set total [expr {$total + [lindex $entry 1]}]
    }
    puts $handle "*D_NET $net $total\n*CONN\n*P $port O"
    foreach pin [lrange [dict get $network members] 1 end] {
      puts $handle "*I $pin [expr {$pin eq [dict get $network driver] ? "O" : "I"}]"
    }
    puts $handle "*CAP"
    set index 0
    foreach entry [dict get $network caps] {
      puts $handle "[incr index] [lindex $entry 0] [lindex $entry 1]"
    }
    puts $handle "[incr index] $port $near\n[incr index] $net:99999 $far\n*RES"
    set index 0
    foreach entry [dict get $network resistors] {
      puts $handle "[incr index] [join $entry]"
    }
    puts $handle "[incr index] $port $net:99999 $resistance\n*END\n"
  }
  close $handle
}

set networks [dict create]
set drivers [dict create]
if {[dict size $context] > 0} {
  set networks [output_networks $spef [dict keys $context]]
  dict for {port network} $networks {
    dict set drivers $port [sta::find_pin [string map {: /} [dict get $network driver]]]
  }
  foreach port [dict keys $context] {
    if {![dict exists $drivers $port]} {
      utl::error FLW 63 "$spef holds no net of $port"
    }
  }
}

set delay_rows [dict create]
set largest_gap 0.0
set gap_port none
set largest_raise 0.0
set raise_port none
foreach load $load_index {
  set_condition "" [lindex $clock_index 0] $load
  foreach clock_slew $clock_index {
    set_condition "" $clock_slew ""
    foreach port $data_outputs {
      set name [get_full_name $port]
      if {$name ni $timed_ports} continue
      set clock [dict get $port_delays $name clock]
      foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        if {$late eq "INF" || $early eq "INF"} continue
        set late [expr {[period $clock] - [dict get $port_delays $name max $edge] - $late}]
        set early [expr {$early - [dict get $port_delays $name min $edge]}]
        if {$late - $early > $largest_gap} {
          set largest_gap [expr {$late - $early}]
          set gap_port $name
        }
        set transition [get_property $port slew_max_$edge]
        if {[dict exists $context $name]} {
          # The cross term 2 k^2 t_in t_above, with k^2 t_in^2 the degradation over the block's own net
          set driver [dict get $drivers $name]
          set inner [sta::find_elmore $driver [sta::find_pin $name] $edge max]
          if {$inner eq ""} {
            utl::error FLW 64 "no Elmore delay from [get_full_name $driver] to $name"
          }
          set inner [sta::time_sta_ui $inner]
          set driven [get_property $driver slew_max_$edge]
          set degradation [expr {max(0.0, $transition * $transition - $driven * $driven)}]
          set raised [expr {sqrt($transition * $transition + \
            2.0 * $degradation * [dict get $context $name elmore] / max($inner, 1.0))}]
          if {$raised - $transition > $largest_raise} {
            set largest_raise [expr {$raised - $transition}]
            set raise_port $name
          }
          set transition $raised
        }
        dict lappend delay_rows [list $name delay $edge] $late
        dict lappend delay_rows [list $name transition $edge] $transition
        dict lappend delay_rows [list $name early_delay $edge] $early
        dict lappend delay_rows [list $name early_transition $edge] [get_property $port slew_min_$edge]
      }
    }
  }
}
utl::report [format "Characterize %s %s %s: early and late clock-to-output differ by up to %.2f ps, at %s" $level $mode \
  $corner $largest_gap $gap_port]

# The early tables behind the level above's wire, its capacitance at each load index and its resistance in
# proportion, as a longer or shorter wire of the same kind.
if {[dict size $context] > 0} {
  utl::report [format "Characterize %s %s %s: late transitions raised by up to %.2f ps, at %s" $level $mode $corner \
    $largest_raise $raise_port]
  set context_name $view_dir/${design}_${mode}_${corner}_context.spef
  set early_rows [dict create]
  foreach load $load_index {
    set wires [dict create]
    dict for {name data} $context {
      lassign [dict get $data shape] near resistance far
      dict set wires $name [list [expr {$near * $load}] [expr {$resistance * $load}] [expr {$far * $load}]]
    }
    context_spef $networks $wires $context_name
    set_load 0 $data_outputs
    read_spef $spef
    read_spef $context_name
    # Each net must now carry the wire, or the file was not read as meant.
    dict for {name wire} $wires {
      set net [[[sta::find_pin $name] term] net]
      set wire_load [expr {[lindex $wire 0] + [lindex $wire 2]}]
      set carried [expr {[sta::capacitance_sta_ui [$net capacitance $scene max]] - \
        [sta::capacitance_sta_ui [$net pin_capacitance $scene max]]}]
      set own 0.0
      foreach entry [dict get $networks $name caps] {
        set own [expr {$own + [lindex $entry 1]}]
      }
      if {abs($carried - $own - $wire_load) > 0.01 + 0.001 * $wire_load} {
        utl::error FLW 65 [format "%s carries %.3f fF of wire after %s was read, not its own %.3f and the level\
          above's %.3f" $name $carried $context_name $own $wire_load]
      }
    }
    foreach clock_slew $clock_index {
      set_condition "" $clock_slew ""
      foreach name [dict keys $context] {
        if {$name ni $timed_ports} continue
        set port [get_ports $name]
        foreach edge {rise fall} {
          set early [get_property $port slack_min_$edge]
          if {$early eq "INF"} continue
          dict lappend early_rows [list $name early_delay $edge] [expr {$early - [dict get $port_delays $name min $edge]}]
          dict lappend early_rows [list $name early_transition $edge] [get_property $port slew_min_$edge]
        }
      }
    }
  }
  dict for {key values} $early_rows {
    dict set delay_rows $key $values
  }
  dict for {name data} $context {
    lassign [dict get $data shape] near resistance far instance
    utl::report [format "Characterize %s %s %s: %s early behind the wire of %s, %.0f ohm a fF, %.0f%% near;\
      Elmore delay up to %.1f ps above" $level $mode $corner $name $instance $resistance [expr {100 * $near}] \
      [dict get $data elmore]]
  }
  set_load 0 $data_outputs
  read_spef $spef
}

# Stored by clock transition, then load.
set expected [expr {[llength $load_index] * [llength $clock_index]}]
dict for {key values} $delay_rows {
  lassign $key name arc edge
  dict set pins $name clock [dict get $port_delays $name clock]
  if {[llength $values] != $expected} {
    utl::error FLW 50 "$name $arc $edge is timed at [llength $values] of $expected conditions"
  }
  set rows {}
  for {set row 0} {$row < [llength $clock_index]} {incr row} {
    set line {}
    for {set column 0} {$column < [llength $load_index]} {incr column} {
      lappend line [format %.4f [lindex $values [expr {$column * [llength $clock_index] + $row}]]]
    }
    lappend rows $line
  }
  dict set pins $name $arc $edge $rows
}

# VIEW
# write_timing_model gives the cell, pins, buses and capacitances; its timing groups are replaced below.
set skeleton $view_dir/${design}_${mode}_${corner}.skeleton.lib
write_timing_model -library_name ${design}_${mode}_$corner $skeleton

# CLOCK PIN CAPACITANCE
# A clock pin's net inside the block is long, and its wire resistance hides part of its capacitance from the
# driver, so the total capacitance would make the level above clock the block late. The view gives instead the
# lumped capacitance that loads a reference driver, the clock driver of the level above, as the extracted net
# does. The driver's own delay into the net is its arrival at the net's loads less the wire's delay from an
# ideal edge of the same transition, and the lumped load is searched until the driver's delay into it is the
# same, early and late. This is the last step, because it leaves the parasitics changed.
set reference_driver [expr {$level eq "slice" ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
set driver_slew [lindex $clock_index 1]

proc net_loads {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_top_level_port]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# The earliest and the latest rising arrival of the clock over the net's loads.
proc load_arrivals {loads clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $loads {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] ne $clock || [lindex $key 2] ne "rise"} continue
        set time [sta::time_sta_ui $time]
        if {![dict exists $found $side] || ($side eq "min" ? $time < [dict get $found $side] : $time > [dict get $found $side])} {
          dict set found $side $time
        }
      }
    }
  }
  if {[dict size $found] != 2} {
    utl::error FLW 51 "no early and late arrival of $clock at the loads of its pin"
  }
  return $found
}

# A SPEF of one net, every pin on one node with the lumped load.
proc lumped_spef {port net loads load name} {
  global design
  set handle [open $name w]
  puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  set net_name [get_full_name $net]
  puts $handle "*D_NET $net_name $load\n*CONN\n*P [get_full_name $port] I"
  foreach pin $loads {
    puts $handle "*I [string map {/ :} [get_full_name $pin]] I"
  }
  puts $handle "*CAP\n1 [get_full_name $port] $load\n*RES"
  set index 0
  foreach pin $loads {
    puts $handle "[incr index] [get_full_name $port] [string map {/ :} [get_full_name $pin]] 0.0001"
  }
  puts $handle "*END"
  close $handle
}

read_spef $spef
foreach port $clock_port_objects {
  set name [get_full_name $port]
  set clock [dict get $clock_of_port $name]
  set net [[[sta::find_pin $name] term] net]
  set loads [net_loads $net]

  # Wire delay from an ideal edge, at each clock index
  set ideal {}
  foreach clock_slew $clock_index {
    set_input_transition $clock_slew $port
    lappend ideal [load_arrivals $loads $clock]
  }

  # The reference driver into the extracted net
  set_driving_cell -lib_cell $reference_driver -pin Y -input_transition_rise $driver_slew \
    -input_transition_fall $driver_slew $port
  set driven [load_arrivals $loads $clock]
  set port_slew [get_property $port slew_max_rise]
  set position [expr {max(0, min([llength $clock_index] - 2, [lsearch -bisect -real $clock_index $port_slew]))}]
  set slew_low [lindex $clock_index $position]
  set slew_high [lindex $clock_index $position+1]
  set weight [expr {($port_slew - $slew_low) / ($slew_high - $slew_low)}]
  set target {}
  foreach side {min max} {
    set wire [expr {(1 - $weight) * [dict get [lindex $ideal $position] $side] + \
      $weight * [dict get [lindex $ideal $position+1] $side]}]
    dict set target $side [expr {[dict get $driven $side] - $wire}]
  }

  # The lumped load with the same driver delay
  lassign [dict get $pins $name capacitance] early late
  set spef_lumped $view_dir/${design}_${mode}_${corner}_$name.spef
  foreach side {min max} total [list $early $late] {
    set low 0.0
    set high $total
    for {set step 0} {$step < 14} {incr step} {
      set load [expr {($low + $high) / 2}]
      lumped_spef $port $net $loads $load $spef_lumped
      read_spef $spef_lumped
      if {[dict get [load_arrivals $loads $clock] $side] < [dict get $target $side]} {
        set low $load
      } else {
        set high $load
      }
    }
    set pin_load [sta::capacitance_sta_ui [$net pin_capacitance $scene $side]]
    dict set effective $name $side [expr {($low + $high) / 2 + $pin_load}]
  }
  utl::report [format "Characterize %s %s %s: %s loads %s as %.3f fF early and %.3f fF late, of %.3f and %.3f fF in all\
    (driver delay %.2f and %.2f ps at a %.1f ps transition)" $level $mode $corner $name $reference_driver \
    [dict get $effective $name min] [dict get $effective $name max] $early $late [dict get $target min] \
    [dict get $target max] $port_slew]
  dict set pins $name capacitance [list [dict get $effective $name min] [dict get $effective $name max]]
}

set tables [dict create design $design level $level mode $mode corner $corner index $index pins $pins]
write_tables $tables $view_dir/${design}_${mode}_$corner.tables
write_view $skeleton $tables $view_dir/${design}_${mode}_$corner.lib
utl::report "Characterize $level $mode $corner: [dict size $pins] pins, view $view_dir/${design}_${mode}_$corner.lib"
