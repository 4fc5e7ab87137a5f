# ===========================================================================
# write_netlist.tcl : gate-level netlist of one database
# ===========================================================================

# Run in openroad with NETLIST_DB and NETLIST set.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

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

# ===========================================================================
# Names that Verilog would merge
# ===========================================================================

# A net that keeps a port bit's name after the port has moved to another
# net is written under that name, which joins it to the port in the
# netlist and shorts two drivers, so no netlist of such a database is kept.
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
set faults 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $ports $name] && [$block findBTerm $name] ni [$net getBTerms]} {
    puts "FAIL: net $name is not on the port $name, but the netlist joins them"
    incr faults
  }
}

# An instance and a net or port of one name share one scope in the module,
# which a simulator rejects and a timer may link wrongly.
set signals $ports
foreach name [dict keys $ports] {
  dict set signals [regsub {\[\d+\]$} $name {}] 1
}
foreach net [$block getNets] {
  dict set signals [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $signals [$inst getName]] && [[$inst getMaster] getName] ni $physical} {
    puts "FAIL: instance [$inst getName] has the name of a net or port"
    incr faults
  }
}

if {$faults} {
  file delete $::env(NETLIST)
  exit 1
}
