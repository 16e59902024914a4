# The output pin of a cell or the input port that drives a net.
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_pin {object} {
  return [string match *dbITerm $object]
}

proc port_name {object} {
  if {[string match *dbBTerm $object]} {
    return [$object getName]
  }
  return ""
}

# Walk back from a net through buffers and inverters, and through clock gates when asked, to the first other
# driver. Returns that driver and the number of inversions on the way.
proc follow {net {through_gates 0}} {
  set inversions 0
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    set source [driver $net]
    if {![is_pin $source]} {
      return [list $source $inversions]
    }
    set name [[[$source getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
      set net [[[$source getInst] findITerm A] getNet]
    } elseif {[string match INV* $name]} {
      set net [[[$source getInst] findITerm A] getNet]
      incr inversions
    } elseif {$through_gates && [string match ICG* $name]} {
      set net [[[$source getInst] findITerm CLK] getNet]
    } else {
      return [list $source $inversions]
    }
  }
  return [list "" $inversions]
}

# Trace chain bit back from scan_out through SI to scan_in. Returns a dict with the flops from the scan_out end,
# the inversions on the way (each SDFH stage counts one) and a problem, empty when the chain is whole.
proc trace_chain {block bit} {
  set result [dict create flops {} inversions 0 problem ""]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  if {$out_port eq "NULL"} {
    dict set result problem "no port scan_out\[$bit\]"
    return $result
  }
  set seen [dict create]
  set flops {}
  set inversions 0
  set net [$out_port getNet]
  while {1} {
    lassign [follow $net] source steps
    incr inversions $steps
    if {[port_name $source] eq "scan_in\[$bit\]"} break
    if {![is_pin $source] || ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
      if {$source eq ""} {
        set reached "an undriven net"
      } elseif {[port_name $source] ne ""} {
        set reached "port [port_name $source]"
      } else {
        set reached "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"
      }
      dict set result problem "broken after [llength $flops] flops: reaches $reached"
      break
    }
    set flop [$source getInst]
    if {[dict exists $seen [$flop getName]]} {
      dict set result problem "loops back to [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    incr inversions
    set net [[$flop findITerm SI] getNet]
  }
  dict set result flops $flops
  dict set result inversions $inversions
  return $result
}
