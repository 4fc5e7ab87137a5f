# ===========================================================================
# place.tcl : outer link columns held for global placement
# ===========================================================================

# Unheld, global placement left half of link 3's replay read registers and
# the drivers of its table's address west of tables 2 and 3, and link 0's
# east of tables 0 and 1, so that their read paths crossed the tables. The
# logic of links 0 and 3 is therefore held to their outer columns during
# global placement, and set free again after it. The registers are found
# by name, and every gate joins the group of the nearest registers that
# reach it, counted in nets.
set block [ord::get_db_block]
set halo  1.08
set core  [core_box]

# Outer columns, between the core's edges and the outermost tables
set table_west [um [$core xMax]]
set table_east [um [$core xMin]]
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set table_west [expr {min($table_west, [um [[$inst getBBox] xMin]])}]
    set table_east [expr {max($table_east, [um [[$inst getBBox] xMax]])}]
  }
}
set column_box [dict create \
  link0 [list [um [$core xMin]] [expr {$table_west - $halo}]] \
  link3 [list [expr {$table_east + $halo}] [um [$core xMax]]]]

# Registers by name
set owner    [dict create]
set frontier [dict create link0 {} link1 {} link2 {} link3 {} other {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match _* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^g_link\\\[(\d)\\\]\.} $name -> link] || [regexp {^tx(\d)_} $name -> link]} {
    set group link$link
  } else {
    set group other
  }
  dict set owner $name $group
  dict lappend frontier $group $inst
}

# Gates, breadth first from every group at once. Wide nets (clock, reset,
# scan enable) join nothing.
while {[llength [concat {*}[dict values $frontier]]]} {
  set next [dict create link0 {} link1 {} link2 {} link3 {} other {}]
  dict for {group insts} $frontier {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set gate [$other getInst]
          set name [$gate getName]
          if {[dict exists $owner $name] || [[$gate getMaster] isBlock] || [$gate isFixed]} {
            continue
          }
          dict set owner $name $group
          dict lappend next $group $gate
        }
      }
    }
  }
  set frontier $next
}

foreach group {link0 link3} {
  set region [odb::dbRegion_create $block $group]
  lassign [dict get $column_box $group] west east
  odb::dbBox_create $region [dbu $west] [$core yMin] [dbu $east] [$core yMax]
  set members [odb::dbGroup_create $region $group]
  set count 0
  dict for {name held} $owner {
    if {$held eq $group} {
      $members addInst [$block findInst $name]
      incr count
    }
  }
  puts [format "%s held to x = %.3f to %.3f um: %d cells" $group $west $east $count]
}
