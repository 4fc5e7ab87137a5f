# ===========================================================================
# link_flat.tcl : flat netlist linked against the cell libraries
# ===========================================================================

# Run in sta with HANDOFF_LIBS and HANDOFF_NETLIST set.
set top        marietta_efe
set partitions {efe_lane efe_tx}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)

sta::redirect_string_begin
link_design $top
set link_log [sta::redirect_string_end]

# Every instance must resolve to a library cell or a partition module.
set black_boxes [regexp -all -line -inline {^Warning.*not found\. Creating black box.*$} $link_log]
foreach line [lrange $black_boxes 0 9] {
  puts "FAIL: $line"
}

foreach partition $partitions {
  set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $partition"]]
  puts "FIGURE ${partition}_instances $count"
  if {!$count} {
    puts "FAIL: the flat netlist has no instance of $partition"
    lappend black_boxes $partition
  }
}
puts "FIGURE leaf_instances [sta::network_leaf_instance_count]"

exit [expr {[llength $black_boxes] > 0}]
