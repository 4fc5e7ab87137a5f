# ===========================================================================
# scan_chains.tcl : scan chains of a level traced from port to port
# ===========================================================================

# Run in openroad with SCAN_FLOP, SCAN_DB and SCAN_DIR set. The top also
# needs PARTITION_SCAN, the folder that holds each partition's own SCAN_DIR.
set database $::env(SCAN_DB)
set out      $::env(SCAN_DIR)
file mkdir $out

read_db $database
set block [ord::get_db_block]
puts "database     $database"

# ===========================================================================
# Chain tracing
# ===========================================================================

proc is_scan_flop {inst} {
  return [string match "$::env(SCAN_FLOP)*" [[$inst getMaster] getName]]
}

# Where a scan net leads, past buffers and inverters: {kind object
# inversions} for each scan input of a flop, scan input pin of a partition
# or scan output port found. Top scan nets cross the die on long repeater
# chains, so the search has no depth limit.
proc scan_loads {net} {
  set found {}
  set visited [dict create]
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match scan_in* $pin]} {
            lappend found [list partition $iterm $inversions]
          }
        } elseif {[is_scan_flop $inst]} {
          if {$pin eq "SI"} {
            lappend found [list flop $iterm $inversions]
          }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# A partition's chains as {input {length inverted output}}, from the table
# that its own run wrote.
proc partition_chains {master} {
  set chains [dict create]
  set file [open [file join $::env(PARTITION_SCAN) $master chains.txt]]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line index length inverted input output
    dict set chains $input [list $length $inverted $output]
  }
  close $file
  return $chains
}

set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    if {![regexp {\[(\d+)\]$} [$bterm getName] -> index]} {
      set index 0
    }
    lappend scan_ins [list $index $bterm]
  }
}
set scan_ins [lsort -integer -index 0 $scan_ins]

set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}

# Each chain is followed from its scan_in port until it reaches the
# scan_out port of the same index. A partition counts with its own chain's
# length and inversion.
set partitions [dict create]
set longest_partition 0
set on_chains 0
set broken 0
set table {}
foreach entry $scan_ins {
  lassign $entry index bterm
  set length 0
  set inversions 0
  set output ""
  set net [$bterm getNet]
  set visited [dict create]
  while {$net ne "NULL"} {
    if {[dict exists $visited [$net getName]]} {
      puts "chain $index: loops back to net [$net getName] after $length flops"
      break
    }
    dict set visited [$net getName] 1
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "chain $index: [llength $loads] scan loads after $length flops on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {[$object getName] ne [string map {scan_in scan_out} [$bterm getName]]} {
        puts "chain $index: ends on [$object getName] after $length flops"
        break
      }
      set output [$object getName]
      break
    } elseif {$kind eq "flop"} {
      incr length
      incr on_chains
      incr inversions
      set net [[[$object getInst] findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $partitions $master]} {
        dict set partitions $master [partition_chains $master]
      }
      lassign [dict get $partitions $master [[$object getMTerm] getName]] through through_inverted through_output
      if {$through < 0} {
        puts "chain $index: [$inst getName] chain from [[$object getMTerm] getName] is broken"
        break
      }
      incr length $through
      set longest_partition [expr {max($longest_partition, $through)}]
      incr inversions $through_inverted
      set net [[$inst findITerm $through_output] getNet]
    }
  }
  if {$output eq ""} {
    incr broken
    set length -1
    set output -
  }
  lappend table [list $index $length [expr {$inversions % 2}] [$bterm getName] $output]
}

# ===========================================================================
# Results
# ===========================================================================

set file [open $out/chains.txt w]
foreach row $table {
  puts $file [join $row " "]
}
close $file

puts [format "%-5s %-12s %-12s %7s %9s" chain input output flops inverted]
foreach row $table {
  lassign $row index length inverted input output
  puts [format "%-5d %-12s %-12s %7d %9s" $index $input $output $length [expr {$inverted ? "yes" : "no"}]]
}
puts "scan flops of the level on a chain: $on_chains of $flops"

# A broken chain is left to the simulation, which fails it. Flops on no
# chain while every chain is whole fail here.
if {!$broken && $on_chains != $flops} {
  puts "FAIL: [expr {$flops - $on_chains}] scan flops are on no chain"
  exit 1
}

# Chains are stitched to one length, the shortest that takes every flop,
# unless a partition's own chain is longer still.
if {!$broken} {
  set total 0
  set longest 0
  foreach row $table {
    incr total [lindex $row 1]
    set longest [expr {max($longest, [lindex $row 1])}]
  }
  set even [expr {max(($total + [llength $table] - 1) / [llength $table], $longest_partition)}]
  puts "longest chain: $longest flops, $even when balanced"
  if {$longest > $even} {
    puts "FAIL: the longest chain has $longest flops, more than the $even of balanced chains"
    exit 1
  }
}
