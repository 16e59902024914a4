set build_dir $::env(BUILD_DIR)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
# A release whose constraints are an earlier release's copies its SDC files, and their logs stay in that build.
set sdc_build_dir [expr {[info exists ::env(SDC_BUILD_DIR)] ? $::env(SDC_BUILD_DIR) : $build_dir}]
source flow/kit.tcl
set levels {slice top}
set corners {slow typical fast}
foreach level $levels {
  source flow/$level.cfg.tcl
  dict set designs $level $design
}
set slice_design [dict get $designs slice]
set top_design [dict get $designs top]
file mkdir $handoff_dir
file delete $handoff_dir/FILES.txt

proc build_file {name} {
  if {![file isfile $name]} {
    error "handoff: $name does not exist"
  }
  return $name
}

proc written {name} {
  return [clock format [file mtime $name] -format {%Y-%m-%d %H:%M} -gmt 1]
}

proc read_text {name} {
  set handle [open [build_file $name]]
  set text [read $handle]
  close $handle
  return $text
}

# CHECKOUT
# The stamps rebuild every result whose sources changed, so the commit names the sources of the whole folder,
# unless the checkout has changes of its own, which are then listed.
set source_state "checkout [exec git rev-parse HEAD]"
set changed [lmap line [split [exec git status --porcelain] \n] {string range $line 3 end}]
if {[llength $changed]} {
  append source_state " with uncommitted changes to [join $changed {, }]"
}

# LAYOUT DATABASES
# Physical-only cells are counted by their LEF class, so that each netlist can be held against its layout.
proc physical_class {master} {
  set type [$master getType]
  set name [$master getName]
  if {[string match DECAP* $name]} {
    return decap
  }
  switch -- $type {
    CORE_SPACER {return filler}
    CORE_WELLTAP {return tap}
    CORE_TIEHIGH - CORE_TIELOW {return tie}
    CORE_ANTENNACELL {return antenna}
    ENDCAP - ENDCAP_PRE - ENDCAP_POST {return endcap}
  }
  return ""
}

set physical_classes {filler decap tap tie antenna endcap}
set physical_masters {}
foreach level $levels {
  set db [odb::dbDatabase_create]
  odb::read_db $db [build_file $build_dir/$level/final.odb]
  set block [[$db getChip] getBlock]
  dict set layout_counts $level [dict create]
  foreach class $physical_classes {
    dict set layout_counts $level $class 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [physical_class $master]
    if {$class ne ""} {
      dict set physical_masters [$master getName] $class
      dict set layout_counts $level $class [expr {[dict get $layout_counts $level $class] + 1}]
    }
    if {$level eq "top" && [$master getName] eq $slice_design} {
      lappend slice_instances [$inst getName]
    }
  }
  odb::dbDatabase_destroy $db
}
if {![info exists slice_instances]} {
  error "handoff: the top database places no $slice_design"
}
set slice_instances [lsort -dictionary $slice_instances]
set slice_paths "[lindex $slice_instances 0] ... [lindex $slice_instances end]"

# Counts of the flat design are the top's own and one set for each slice.
foreach class $physical_classes {
  dict set layout_counts flat $class [expr {[dict get $layout_counts top $class] \
    + [llength $slice_instances] * [dict get $layout_counts slice $class]}]
}

# NETLIST CONTENTS
proc netlist_content {level netlist} {
  global physical_classes physical_masters layout_counts
  set counts {}
  foreach class $physical_classes {
    dict set counts $class 0
  }
  set names [join [lmap name [dict keys $physical_masters] {regsub -all {\W} $name {\\&}}] |]
  foreach {line master} [regexp -all -line -inline "^\\s*($names)\\s+\\S+\\s*\\(" [read_text $netlist]] {
    dict incr counts [dict get $physical_masters $master]
  }
  set kept {}
  set left {}
  set absent {}
  foreach class $physical_classes {
    set placed [dict get $layout_counts $level $class]
    set listed [dict get $counts $class]
    if {$placed == 0} {
      lappend absent $class
    } elseif {$listed == $placed} {
      lappend kept "$placed $class"
    } elseif {$listed == 0} {
      lappend left "$placed $class"
    } else {
      error "handoff: $netlist holds $listed of the $placed $class cells of its layout"
    }
  }
  set words {}
  if {[llength $kept]} {
    lappend words "contains the layout's [series $kept and] cells"
  }
  if {[llength $left]} {
    lappend words "leaves out its [series $left and] cells"
  }
  if {[llength $absent]} {
    lappend words "and the layout has no [series $absent or] cells"
  }
  return [join $words ", "]
}

proc series {items word} {
  if {[llength $items] < 2} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] $word [lindex $items end]"
}

# LIBERTY CONDITIONS
proc liberty_conditions {lib corner} {
  global corner_libs
  set text [read_text $lib]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] \
    || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    error "handoff: no nominal voltage or temperature in $lib"
  }
  return "[dict get $corner_libs $corner], [format %g $voltage] V, [format %g $temperature] C"
}

# The timing models must come from constraints without a driving cell, or every arc carries the driver's delay.
# Characterized views (TIMING_VIEWS, a folder with slice and top) replace write_timing_model's.
set modes {func shift}
set characterized [info exists ::env(TIMING_VIEWS)]
foreach level $levels {
  set design [dict get $designs $level]
  if {$characterized} {
    set views_sdcs {}
    foreach mode $modes {
      foreach corner $corners {
        lappend views_sdcs $::env(TIMING_VIEWS)/$level/${design}_${mode}_$corner.sdc
      }
    }
  } else {
    set views_sdcs [list $build_dir/$level/views.sdc]
  }
  foreach views_sdc $views_sdcs {
    if {[regexp -line {^\s*set_driving_cell} [read_text $views_sdc]]} {
      error "handoff: $views_sdc sets a driving cell, so the timing models of $level are not clean"
    }
  }
}

# FILE LIST
# Each entry gives the file in the folder, its source in the build, the step and log that wrote the source, and
# what it is.
set entries {}
proc add {name source step log description} {
  global entries
  lappend entries [list $name [build_file $source] "$step, [build_file $log]" $description]
}

set slice_gds $build_dir/slice/final.gds
set top_gds $build_dir/top/final.gds
set slice_layout [exec $::env(PYTHON_EXE) flow/handoff_gds.py $slice_gds 2>@ stderr]
set top_layout [exec $::env(PYTHON_EXE) flow/handoff_gds.py $top_gds $slice_gds 2>@ stderr]
add $slice_design.gds $slice_gds flow/gds.tcl $build_dir/slice/gds.log "slice layout, $slice_layout"
add $top_design.gds $top_gds flow/gds.tcl $build_dir/top/gds.log "top layout, $top_layout"

# The metal layers that the abstract obstructs, read from its OBS section.
proc obstructed_metals {lef} {
  set handle [open [build_file $lef]]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> section]} {
    error "handoff: $lef has no OBS section"
  }
  set metals [lsort -unique -dictionary [regexp -all -inline {M[0-9]+} [regexp -all -inline {LAYER\s+M[0-9]+} $section]]]
  if {[llength $metals] == 0} {
    error "handoff: the OBS section of $lef obstructs no metal layer"
  }
  return $metals
}

foreach level $levels {
  set design [dict get $designs $level]
  set lef $build_dir/$level/$design.lef
  add $design.lef $lef flow/abstract.tcl $build_dir/$level/abstract_slow.log \
    "$level abstract, [join [obstructed_metals $lef] {, }] obstructed"
}

foreach level $levels {
  set design [dict get $designs $level]
  foreach corner $corners {
    if {!$characterized} {
      set lib $build_dir/$level/${design}_$corner.lib
      add [file tail $lib] $lib flow/abstract.tcl $build_dir/$level/abstract_$corner.log \
        "$level timing model in function mode at [liberty_conditions $lib $corner], written in a session of this corner alone, from constraints without a driving cell"
      continue
    }
    set views $::env(TIMING_VIEWS)/$level
    set context [expr {$level eq "slice" ? ", its outputs behind the nets of the top it was characterized for" : ""}]
    foreach mode $modes {
      set lib $views/${design}_${mode}_$corner.lib
      add [file tail $lib] $lib flow/characterize.tcl $views/characterize_${mode}_$corner.log \
        "$level timing model in $mode mode at [liberty_conditions $lib $corner], tables over transition and load, characterized on the routed database in a session of this mode and corner alone$context"
    }
    set lib $views/${design}_$corner.lib
    add [file tail $lib] $lib flow/merge_views.tcl $views/merge_$corner.log \
      "$level timing model for both modes at [liberty_conditions $lib $corner], the larger constraint and the wider delay range of the two modes' views"
  }
}

set slice_netlist $build_dir/slice/final.v
set top_netlist $build_dir/top/final.v
set flat_netlist $build_dir/flat/$top_design.v
add $slice_design.v $slice_netlist flow/fill.tcl $build_dir/slice/fill.log \
  "slice netlist, scan stitched, no power pins, [netlist_content slice $slice_netlist]"
add $top_design.v $top_netlist flow/fill.tcl $build_dir/top/fill.log \
  "top netlist with the slices as $slice_design instances $slice_paths, scan stitched, no power pins, [netlist_content top $top_netlist]"
add ${top_design}_flat.v $flat_netlist flow/flatten.tcl $build_dir/flat/flatten.log \
  "flat netlist of both levels in one module $top_design, the same name as the top netlist's, scan stitched, no power pins, [netlist_content flat $flat_netlist]"

# The kit has one set of extraction rules, so one extraction serves every corner.
add $slice_design.spef $build_dir/slice/final.spef flow/fill.tcl $build_dir/slice/fill.log \
  "slice parasitics for the slow, typical and fast corners alike, read at each slice instance of $top_design.v (read_spef -path [lindex $slice_instances 0] $slice_design.spef, and so on to [lindex $slice_instances end]), not at the flat netlist's names"
add $top_design.spef $build_dir/top/final.spef flow/fill.tcl $build_dir/top/fill.log \
  "top parasitics for the slow, typical and fast corners alike, for the nets of $top_design.v"

# SPARE LISTS
if {[info exists ::env(SPARE_LISTS)]} {
  foreach level $levels {
    set design [dict get $designs $level]
    set list $build_dir/$level/spares.txt
    set groups [llength [regexp -all -inline -line {^group } [read_text $list]]]
    set spares [llength [regexp -all -inline -line {^spare } [read_text $list]]]
    set ties [llength [regexp -all -inline -line {^tie } [read_text $list]]]
    if {$spares == 0} {
      error "handoff: $list lists no spare"
    }
    add $design.spares.txt $list flow/spares.tcl $build_dir/$level/spares.log \
      "$level spare cells, $groups groups of $spares spares and $ties tie cells, each with its cell, group, place and orientation, every instance named spare_*"
  }
}

# Spares that a fix in metal has taken, from its stage's cell report
if {[info exists ::env(SPARES_USED)]} {
  set list $::env(SPARES_USED)
  set used [llength [regexp -all -inline -line {^used } [read_text $list]]]
  if {$used == 0} {
    error "handoff: $list lists no spare in use"
  }
  add $top_design.spares_used.txt $list flow/coef_reset_eco.tcl $build_dir/top/patch.log \
    "top spare cells in use, $used of those in $top_design.spares.txt, each with its cell; their inputs no longer sit on tie nets"
}

foreach level $levels {
  set design [dict get $designs $level]
  set what [expr {$level eq "slice" ? "slice port budgets" : "top constraints"}]
  set where [expr {$level eq "slice" ? ", one set for all [llength $slice_instances] placements" : ""}]
  foreach source [lsort [glob constraints/$design.*.sdc]] {
    set mode [lindex [split [file tail $source] .] 1]
    foreach corner $corners {
      set sdc $handoff_dir/$design.$mode.$corner.sdc
      add [file tail $sdc] $sdc flow/handoff_sdc.tcl $sdc_build_dir/$level/handoff_${mode}_$corner.log \
        "$what in $mode mode at the $corner corner$where, from $source with every reference pin resolved to a number"
    }
  }
}

# COPIES
foreach entry $entries {
  lassign $entry name source
  set target $handoff_dir/$name
  if {[file normalize $source] eq [file normalize $target]} {
    continue
  }
  set input [open $source rb]
  set output [open $target.part wb]
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.part $target
}

set listed [lmap entry $entries {lindex $entry 0}]
foreach name [lsort [glob -nocomplain -tails -directory $handoff_dir *]] {
  if {$name ne "FILES.txt" && $name ni $listed} {
    error "handoff: $handoff_dir/$name is no view of this build; remove it"
  }
}

# RESULT
set width [tcl::mathfunc::max {*}[lmap name $listed {string length $name}]]
set handle [open $handoff_dir/FILES.txt w]
puts $handle "Written by flow/handoff.tcl from the flow's final results in $build_dir."
puts $handle "Sources: $source_state."
puts $handle "Each line gives a file, what it is, and in brackets the flow step and log that wrote it and when (UTC)."
puts $handle ""
foreach entry $entries {
  lassign $entry name source step description
  puts $handle [format "%-*s  %s (%s, %s)" $width $name $description $step [written $source]]
}
close $handle
puts "handoff: [llength $entries] files in $handoff_dir"
