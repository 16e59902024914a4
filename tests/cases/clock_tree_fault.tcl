read_db $::env(ODB_IN)
set block [ord::get_db_block]

set buffer NULL
set register NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$buffer eq "NULL" && [string match BUF* $master_name] && [$iterm getIoType] eq "INPUT"} {
      set buffer [$iterm getInst]
    }
    if {$register eq "NULL" && [regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set register $iterm
    }
  }
  if {$buffer ne "NULL" && $register ne "NULL"} break
}
if {$buffer eq "NULL" || $register eq "NULL"} {
  utl::error CHK 1 "$::env(ODB_IN) has no clock buffer or no register on a clock net"
}

# One site to the right, whatever is there; legality is not the point of this copy.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + $site_width}] $y
puts "clock_tree_fault: [$buffer getName] moved by $site_width units"

set net_name [[$register getNet] getName]
$register disconnect
puts "clock_tree_fault: [[$register getInst] getName]/CLK disconnected from $net_name"

write_db $::env(ODB_OUT)
