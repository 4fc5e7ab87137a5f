# ===========================================================================
# flat_timing.tcl : both levels timed flat in one mode and corner
# ===========================================================================

# Run in sta with SIGNOFF_MODE, CORNER (slow or fast), FLAT_DIR, the
# corner's FLAT_LIBS_slow or FLAT_LIBS_fast, and FLAT_INPUTS, which gives
# each level's final database, the netlist written from it and its SPEF.
set mode    $::env(SIGNOFF_MODE)
set corner  $::env(CORNER)
set top     marietta_efe
set reports $::env(FLAT_DIR)
file mkdir $reports

set insertion_limit 595.0
set skew_limit      100.0
set macro_masters   {fakeregfile_128x64 fakeram_256x128}
set lanes           {u_lane0 u_lane1 u_lane2 u_lane3}
set transmit        u_tx

# The top tree's share of the insertion, to each partition's clock pin
set pin_budgets {efe_lane 350.0 efe_tx 275.0}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# ===========================================================================
# Inputs
# ===========================================================================

# Every missing or stale file is listed before the run stops. A netlist or
# SPEF older than its database is of an earlier layout.
set inputs $::env(FLAT_INPUTS)
set lines [list "mode         $mode" "corner       $corner"]
set missing {}
foreach level [list $top efe_lane efe_tx] {
  if {![dict exists $inputs $level]} {
    lappend missing "no inputs given for $level"
    continue
  }
  lassign [dict get $inputs $level] database netlist spef
  if {![file exists $database]} {
    lappend missing "$database does not exist"
    continue
  }
  set present 1
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      lappend missing "$file does not exist"
      set present 0
    }
  }
  if {!$present} {
    continue
  }
  foreach file [list $netlist $spef] {
    if {[file mtime $file] < [file mtime $database]} {
      lappend missing "$file is older than $database"
    }
  }
  set written [clock format [file mtime $database] -format "%Y-%m-%d %H:%M" -gmt 1]
  lappend lines [format "%-12s %s (%s UTC), %s, %s" $level $database $written $netlist $spef]
}
if {[llength $missing]} {
  foreach message $missing {
    puts "FAIL: $message"
  }
  exit 1
}
lappend lines ""
puts [join $lines \n]
set header [llength $lines]

# ===========================================================================
# Design
# ===========================================================================

foreach lib $::env(FLAT_LIBS_$corner) {
  read_liberty $lib
}
dict for {level entry} $inputs {
  read_verilog [lindex $entry 1]
}
link_design $top

set partitions [dict create]
foreach name [concat $lanes $transmit] {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts "FAIL: the top has no partition instance $name"
    exit 1
  }
  dict set partitions $name [get_property $cell ref_name]
}

# Each partition instance reads its own level's extraction.
read_spef [lindex [dict get $inputs $top] 2]
dict for {instance master} $partitions {
  read_spef -path $instance [lindex [dict get $inputs $master] 2]
}

set ::clock_tree_built 1

# Shift holds scan_en at 1, and OpenSTA then drops the clock gates' only
# rising CLK to GCLK arc, so every register behind a gate would go
# unclocked. The gates' SE pins are set don't-care before the constraints
# are read, so that the clock passes as in silicon while every scan flop
# still reads scan_en at 1, and the port budgets count from every register.
# Warning 1521 would name each of these pins, so it is suppressed.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  suppress_msg 1521
}

read_sdc constraints/$top.sdc
set_propagated_clock [all_clocks]

# The 10% derate of the typical-only macros is set only where the SDC finds
# their Liberty cells.
if {![llength [get_lib_cells -quiet [lmap master $macro_masters {string cat */ $master}]]]} {
  fail "no macro Liberty cell is loaded, so the macros' 10% derate is not set"
}

# ===========================================================================
# Parasitics
# ===========================================================================

# Every driver with a load must be annotated. A driver with no net or no
# load, such as the tree builder's dummy loads, has no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load] && ![$pin is_hierarchical]} {
      lappend unannotated $name
      break
    }
  }
  $pins finish
}
set unannotated_count [llength $unannotated]
lappend lines "loaded nets without parasitics: $unannotated_count"
foreach name [lrange $unannotated 0 19] {
  lappend lines "  driver $name"
}
lappend lines ""
if {$unannotated_count > 0} {
  fail "$unannotated_count loaded nets have no parasitics"
}

# ===========================================================================
# Slack by region
# ===========================================================================

# Worst and total negative slack of the endpoints in each partition
# instance and in the top's own logic, and the worst at each macro's pins.
proc region {name} {
  set first [lindex [split $name /] 0]
  if {[dict exists $::partitions $first]} {
    return $first
  }
  return $::top
}

proc add_slack {table key check slack} {
  upvar $table slacks
  if {![dict exists $slacks $key $check]} {
    dict set slacks $key $check [list 1e30 0.0 0]
  }
  lassign [dict get $slacks $key $check] worst total count
  dict set slacks $key $check [list [expr {min($worst, $slack)}] [expr {$total + min(0.0, $slack)}] [incr count]]
}

set regions [concat $top [lsort [dict keys $partitions]]]
set slacks [dict create]
foreach name $regions {
  foreach check {max min} {
    dict set slacks $name $check [list 1e30 0.0 0]
  }
}
set macro_slacks [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set macro ""
  if {![sta::Pin_is_top_level_port $pin] && [[[$pin instance] cell] name] in $macro_masters} {
    set macro [file dirname $name]
  }
  foreach check {max min} {
    set slack [get_property $pin slack_$check]
    if {$slack > 1e20} {
      continue
    }
    add_slack slacks [region $name] $check $slack
    if {$macro ne ""} {
      add_slack macro_slacks $macro $check $slack
    }
  }
}

proc slack_heading {title} {
  return [format "%-44s %9s %9s %10s %9s %10s" $title endpoints "setup wns" "setup tns" "hold wns" "hold tns"]
}

proc slack_row {name entry} {
  lassign [dict get $entry max] setup_wns setup_tns count
  lassign [dict get $entry min] hold_wns hold_tns
  return [format "%-44s %9d %9.1f %10.1f %9.1f %10.1f" $name $count $setup_wns $setup_tns $hold_wns $hold_tns]
}

lappend lines [slack_heading "slack (ps)"]
foreach name $regions {
  lappend lines [slack_row $name [dict get $slacks $name]]
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
lappend lines [format "%-44s %9s %9.1f %10.1f %9.1f %10.1f" flat "" $setup_wns $setup_tns $hold_wns $hold_tns] ""
lappend lines [slack_heading "macro slack (ps)"]
foreach name [lsort [dict keys $macro_slacks]] {
  lappend lines [slack_row $name [dict get $macro_slacks $name]]
}
lappend lines ""

if {$setup_wns < 0} {
  fail [format "setup wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  fail [format "hold wns %.1f ps, tns %.1f ps" $hold_wns $hold_tns]
}

# ===========================================================================
# Worst paths and lane contexts
# ===========================================================================

# Slack, start and end of the worst path among those selected.
proc worst_path {check args} {
  set worst [list 1e30 - -]
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc path_row {name worst} {
  lassign $worst slack start end
  if {$slack > 1e20} {
    return [format "%-24s %9s  %s" $name "no path" ""]
  }
  return [format "%-24s %9.1f  %s -> %s" $name $slack $start $end]
}

lappend lines [format "%-24s %9s  %s" "worst path" "slack" "startpoint -> endpoint"]
lappend lines [path_row "flat setup" [worst_path max]]
lappend lines [path_row "flat hold" [worst_path min]]
lappend lines ""

# Each lane's context is every path that enters or leaves it through its
# pins. One lane budget set takes setup from lane 0's context and hold
# from lane 3's, so all four are reported.
set figures [dict create setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns]
dict set figures unannotated_nets $unannotated_count

lappend lines [format "%-24s %9s  %s" "lane context" "slack" "startpoint -> endpoint"]
foreach lane $lanes {
  set entry_pins [get_pins -quiet $lane/* -filter "direction == input"]
  set entry_pins [lsearch -all -inline -not -exact $entry_pins [get_pins $lane/clk]]
  set exit_pins  [get_pins -quiet $lane/* -filter "direction == output"]
  foreach {check label} {max setup min hold} {
    set worst_in  [worst_path $check -through $entry_pins]
    set worst_out [worst_path $check -through $exit_pins]
    lappend lines [path_row "$lane $label in" $worst_in]
    lappend lines [path_row "$lane $label out" $worst_out]
    set context [expr {min([lindex $worst_in 0], [lindex $worst_out 0])}]
    dict set figures [string range $lane 2 end]_context_${label}_wns_ps $context
  }
}
lappend lines ""

# ===========================================================================
# Clock insertion and skew
# ===========================================================================

# Arrival at every flop and macro clock pin, with the 5% late derate, as
# the insertion limit counts it. The midway arrival between early and late
# is the one that partitions publish.
proc arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set time ""
    dict for {key value} [::clock_arrival::edges $vertex $edge $side] {
      if {[lindex $key 2] eq $edge} {
        set time [expr {$time eq "" ? $value : [tcl::mathfunc::$side $time $value]}]
      }
    }
    if {$time eq ""} {
      return {}
    }
    lappend found [sta::time_sta_ui $time]
  }
  return $found
}

proc arrival_row {name times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-44s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $times] $low $mean $high [expr {$high - $low}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set late [dict create]
set midway [dict create]
set macro_late [dict create]
set unclocked 0
set clocked_registers 0
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macro_masters} {
    continue
  }
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set times [arrival $pin $edge]
  if {![llength $times]} {
    incr unclocked
    continue
  }
  incr clocked_registers
  set name [region [get_full_name $pin]]
  dict lappend late $name [lindex $times 1]
  dict lappend midway $name [mean $times]
}

# Every clock pin of a macro counts, the write clock too.
foreach master $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set times [arrival $pin rise]
      if {![llength $times]} {
        incr unclocked
        continue
      }
      dict lappend macro_late [get_full_name $cell] [lindex $times 1]
      dict lappend late [region [get_full_name $pin]] [lindex $times 1]
      dict lappend midway [region [get_full_name $pin]] [mean $times]
    }
  }
}

lappend lines [format "%-44s %6d" "register clock pins with an arrival" $clocked_registers]
lappend lines [format "%-44s %6d" "register or macro clock pins without one" $unclocked] ""
dict set figures clocked_register_pins $clocked_registers

lappend lines [format "%-44s %6s %9s %9s %9s %9s" "late clock arrival" sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set all {}
foreach name $regions {
  if {[dict exists $late $name]} {
    lappend lines [arrival_row $name [dict get $late $name]]
    lappend all {*}[dict get $late $name]
  }
}
lappend lines [arrival_row flat $all] ""
lappend lines [format "%-44s %6s %9s %9s %9s %9s" macro pins "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach name [lsort [dict keys $macro_late]] {
  lappend lines [arrival_row $name [dict get $macro_late $name]]
}
lappend lines ""

# The top tree's share ends at the first cell inside each partition, and
# the partition's own insertion, midway as published, is the rest.
lappend lines [format "%-10s %14s %8s %14s %14s" partition "pin (ps)" "budget" "own (ps)" "published (ps)"]
dict for {instance master} $partitions {
  set entry_times {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == 0"] {
    set times [arrival $pin rise]
    if {[llength $times]} {
      lappend entry_times [mean $times]
    }
  }
  set published -
  set view build/$master/abstract/${master}_$corner.rpt
  if {[file exists $view]} {
    set file [open $view]
    regexp -line {^insertion\s+([0-9.]+)} [read $file] -> published
    close $file
  }
  if {![llength $entry_times] || ![dict exists $midway $instance]} {
    lappend lines [format "%-10s %14s %8.0f %14s %14s" $instance - [dict get $pin_budgets $master] - $published]
    continue
  }
  set entry [mean $entry_times]
  set own [expr {[mean [dict get $midway $instance]] - $entry}]
  lappend lines [format "%-10s %14.1f %8.0f %14.1f %14s" $instance $entry [dict get $pin_budgets $master] $own $published]
}
lappend lines ""

if {$unclocked > 0} {
  fail "$unclocked register or macro clock pins have no clock arrival"
}
if {![llength $all]} {
  fail "no register or macro clock pin has a clock arrival"
} else {
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  dict set figures clock_insertion_ps $insertion
  dict set figures clock_skew_ps $skew
  if {$corner eq "slow" && $insertion > $insertion_limit} {
    fail [format "clock insertion %.1f ps, limit %.0f ps" $insertion $insertion_limit]
  }
  if {$corner eq "slow" && $skew > $skew_limit} {
    fail [format "clock skew %.1f ps, limit %.0f ps" $skew $skew_limit]
  }
}

# ===========================================================================
# Results
# ===========================================================================

dict for {name value} $figures {
  lappend lines [format "FIGURE flat_%s_%s_%s %.1f" $mode $corner $name $value]
}
foreach message $failures {
  lappend lines "FAIL: $message"
}
if {![llength $failures]} {
  lappend lines PASS
}

set file [open $reports/${mode}_$corner.rpt w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines $header end] \n]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_hold.rpt

exit [expr {[llength $failures] > 0}]
