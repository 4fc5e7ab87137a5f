# ===========================================================================
# write_netlist.tcl : gate-level netlist of one database
# ===========================================================================

# Run in openroad with NETLIST_DB and NETLIST set.
read_db $::env(NETLIST_DB)

# Taps, fillers and decaps have no signal pin, no Liberty view and no
# simulation model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)

# A net that keeps a port bit's name after the port has moved to another
# net is written under that name, which joins it to the port in the
# netlist and shorts two drivers, so no netlist of such a database is kept.
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] 1
}
set joined 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[dict exists $ports $name] && [[ord::get_db_block] findBTerm $name] ni [$net getBTerms]} {
    puts "FAIL: net $name is not on the port $name, but the netlist joins them"
    incr joined
  }
}
if {$joined} {
  file delete $::env(NETLIST)
  exit 1
}
