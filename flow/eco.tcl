source $::env(SCRIPTS_DIR)/util.tcl

set flow_dir [file dirname [file normalize [info script]]]
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
set work $::env(OBJECTS_DIR)/$::env(ECO_OUTPUT)
set report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT).rpt
set last_round [expr {$::env(ECO_LAST_ROUND) == 1}]
set started [clock seconds]
file delete -force $work
file mkdir $work $::env(REPORTS_DIR)
file delete -force $output $output.tmp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)-failed.odb $report_file

set modes {func shift}
set corners {slow fast}
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}
read_db $input

# Parasitics as sign-off extracts them, from the DEF in OpenROAD with the kit's cut resistances,
# and with the wire capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one,
# which the SPEF's capacitance unit carries. The layout tool's own extraction gives nearly the
# same total capacitance but about twice the coupling, which the crosstalk bound would double.
proc extract {name} {
  write_def $::work/$name.def
  set log $::work/extract_$name.log
  if {[catch {exec env VIEW_DEF=$::work/$name.def VIEW_SPEF=$::work/$name.spef \
      openroad -no_init -threads 1 -exit $::flow_dir/views_parasitics.tcl > $log 2>@1} message]
      || ![file exists $::work/$name.spef]} {
    error "eco: extraction of $name failed ($message), see $log"
  }
  file delete $::work/$name.def

  scale_corners $name
}

# Each round notes which of its parasitics belong to the layout it wrote, so that the next round
# reads them again and extracts only after its own changes.
proc note_parasitics {layout name} {
  set channel [open $::work/parasitics.for w]
  puts $channel [list $layout [file size $layout] [file mtime $layout] $::work/$name.spef]
  close $channel
}

proc scale_corners {name} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $::work/$name.spef]
    set target [open $::work/${name}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit prefix]} {
        puts $target "*C_UNIT [expr {$unit * $scale}] $prefix"
        break
      }
      puts $target $line
    }
    if {[eof $source]} {
      error "eco: no capacitance unit in $::work/$name.spef"
    }
    fcopy $source $target
    close $source
    close $target
  }
}

# One session for each mode, corner and set of parasitics, as in sign-off. The port budgets take
# the register nearest the mean clock arrival over all corners of a session, so a session with
# both corners times the ports against other registers than sign-off does. The nominal set is
# sign-off's; the bound set counts every coupling twice for late and as zero for early timing.
set figure_names {setup_slack setup_tns setup_failing hold_slack hold_tns hold_failing
  slew_failing capacitance_failing fanout_failing slew_headroom capacitance_headroom fanout_headroom}
set sets {nominal bound}

# Hold fails below 0.01 ns, a guard against the few picoseconds that the repair's placement and
# routing can still move a path after the check.
set hold_guard 0.01

proc check {layout name} {
  set figures {}
  set limit_nets {}
  set victims {}
  set glitches {}
  foreach set $::sets {
    foreach mode $::modes {
      foreach corner $::corners {
        set ::env(ECO_CHECK_DB) $layout
        set ::env(ECO_CHECK_SPEF) $::work/${name}_$corner.spef
        set ::env(ECO_CHECK_MODE) $mode
        set ::env(ECO_CHECK_CORNER) $corner
        set ::env(ECO_CHECK_SET) $set
        set ::env(ECO_HOLD_GUARD) $::hold_guard
        set log $::work/check_${name}_${set}_${mode}_$corner.log
        set status [catch {exec [info nameofexecutable] -no_init -threads $::env(NUM_CORES) \
          -exit $::flow_dir/eco_check.tcl > $log 2>@1} message]
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {$status || ![regexp -line {^eco check done$} $text]} {
          error "eco: the $set $mode $corner check of $layout ended early ($message), see $log"
        }
        set names $::figure_names
        if {$set eq "bound"} {
          lappend names bound_failing glitch_failing
        }
        foreach figure $names {
          if {![regexp -line "^eco figure $mode $corner $set $figure (\\S+)\$" $text -> value]} {
            error "eco: no $figure in the $set $mode $corner check, see $log"
          }
          dict set figures $set $mode $corner $figure $value
        }
        if {$set eq "nominal"} {
          foreach {line net} [regexp -all -inline -line "^eco limit $mode $corner (\\S+)\$" $text] {
            dict set limit_nets $net 1
          }
        }
        foreach {line net} [regexp -all -inline -line "^eco victim $mode $corner (\\S+)\$" $text] {
          dict set victims $net 1
        }
        foreach {line net} [regexp -all -inline -line "^eco glitch $mode $corner \\S+ (\\S+) \\S+\$" $text] {
          dict set glitches $net 1
        }
      }
    }
  }
  list $figures [dict keys $limit_nets] [dict keys $victims] [dict keys $glitches]
}

# Nominal setup, hold and limits are judged at both corners. The bound judges setup at slow and
# hold at fast, and the glitch bound at both.
proc failing {figures} {
  set found {}
  dict for {mode by_corner} [dict get $figures nominal] {
    dict for {corner values} $by_corner {
      if {[dict get $values setup_failing] > 0} {
        dict set found setup 1
      }
      if {[dict get $values hold_slack] < $::hold_guard} {
        dict set found hold 1
      }
      foreach kind {slew capacitance fanout} {
        if {[dict get $values ${kind}_failing] > 0} {
          dict set found $kind 1
        }
      }
    }
  }
  dict for {mode by_corner} [dict get $figures bound] {
    dict for {corner values} $by_corner {
      if {$corner eq "slow" && [dict get $values setup_slack] < 0} {
        dict set found setup 1
        dict set found crosstalk 1
      }
      if {$corner eq "fast" && [dict get $values hold_slack] < $::hold_guard} {
        dict set found hold 1
        dict set found crosstalk 1
      }
      if {[dict get $values glitch_failing] > 0} {
        dict set found glitch 1
      }
    }
  }
  dict keys $found
}

proc figure_table {figures} {
  set lines [list [format "%-7s %-6s %-6s %8s %8s %5s %8s %8s %5s %5s %5s %6s" \
    set mode corner setup tns ends hold tns ends slew cap fanout]]
  dict for {set by_mode} $figures {
    dict for {mode by_corner} $by_mode {
      dict for {corner values} $by_corner {
        lappend lines [format "%-7s %-6s %-6s %+8.3f %8.3f %5d %+8.3f %8.3f %5d %5d %5d %6d" $set $mode $corner \
          {*}[lmap figure {setup_slack setup_tns setup_failing hold_slack hold_tns hold_failing
            slew_failing capacitance_failing fanout_failing} { dict get $values $figure }]]
      }
    }
  }
  lappend lines "nets over the glitch bound (a quarter of the supply):"
  dict for {mode by_corner} [dict get $figures bound] {
    dict for {corner values} $by_corner {
      lappend lines [format "%-6s %-6s %d" $mode $corner [dict get $values glitch_failing]]
    }
  }
  lappend lines "least headroom to the limits, as a share of the limit:"
  dict for {mode by_corner} [dict get $figures nominal] {
    dict for {corner values} $by_corner {
      lappend lines [format "%-6s %-6s slew %+.3f, capacitance %+.3f, fanout %+.3f" $mode $corner \
        {*}[lmap figure {slew_headroom capacitance_headroom fanout_headroom} { dict get $values $figure }]]
    }
  }
  join $lines \n
}

set table_title "slack in ns, failing ends and pins over a limit, at sign-off parasitics (nominal)\
 and under the crosstalk bound; hold fails below +$hold_guard ns"

proc write_report {summary {details {}}} {
  set channel [open $::report_file w]
  puts $channel [join [concat $summary $details] \n]
  close $channel
  puts [join $summary \n]
  puts "eco: report in $::report_file"
}

set previous $::env(OBJECTS_DIR)/$::env(ECO_INPUT)/parasitics.for
set reused 0
if {[file exists $previous]} {
  set channel [open $previous]
  lassign [read $channel] layout size mtime spef
  close $channel
  if {$layout eq $input && $size == [file size $input] && $mtime == [file mtime $input] && [file exists $spef]} {
    file copy -force $spef $work/before.spef
    scale_corners before
    set reused 1
    puts "eco: parasitics of $input from the round before, $spef"
  }
}
if {!$reused} {
  extract before
}
lassign [check $input before] before limit_nets victims glitch_nets
set to_repair [failing $before]

# nothing to repair
if {![llength $to_repair]} {
  file copy -force $input $output
  note_parasitics $output before
  file delete {*}[glob $work/before_*.spef]
  write_report [list "eco of cpr: no change" "input $input" "output $output, a copy of the input" "" \
    $table_title [figure_table $before] "" \
    "took [expr {[clock seconds] - $started}] s"]
  exit
}
puts "eco: repairing [join $to_repair {, }]"

# Modes and corners for the repair, each corner with the side of the crosstalk bound that its
# check takes: setup at slow with every coupling counted twice, hold at fast with none. The
# check's other clock then moves with its data, which the repair margins cover (on the clock
# paths of this block the bound moves at most 0.07 ns at slow and 0.01 ns at fast). The timer
# stops on more than one scene with separate early and late parasitics.
array set coupling_factor {slow 2 fast 0}
foreach corner $corners {
  read_spef -name $corner -coupling_reduction_factor $coupling_factor($corner) $work/before_$corner.spef
}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -spef $corner -liberty [lmap library \
      $::env([string toupper $corner]_LIB_FILES) { file rootname [file tail $library] }]
  }
}
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/cpr_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# layout before the repair
set block [ord::get_db_block]
remove_fillers

source $flow_dir/layout_state.tcl

proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $state
}


set cells_before [cell_state]
set nets_before [net_state]
set wires_before [wire_state]
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Victims of the bound, and nets over the glitch bound, get twice the minimum spacing where they
# have no rule yet, and are routed again. The extraction rules then fold their coupling into the
# ground term.
if {[$block findNonDefaultRule signal_spacing] eq "NULL"} {
  create_ndr -name signal_spacing -spacing {Metal2:Metal5 *2}
}
set spaced {}
foreach name [lsort -unique [concat $victims $glitch_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
  assign_ndr -ndr signal_spacing -net $name
  lappend spaced $name
}
puts "eco: [llength $spaced] nets get signal_spacing"

# repairs with the flow's margins
global_route -start_incremental
# Buffering takes in only the nets over a limit. The repair also rebuilds nets that sign-off
# passes (on this block the reset tree, which then lost 0.4 ns of shift setup), so every other
# signal net is held for it.
if {[llength $limit_nets]} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [$net getName] ni $limit_nets} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design_helper
  foreach net $held {
    $net setDoNotTouch 0
  }
}
if {"setup" in $to_repair} {
  repair_timing_helper -setup
}
if {"hold" in $to_repair} {
  repair_timing_helper -hold
}

# legalize new, resized and moved cells only
set cells_repaired [cell_state]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_repaired $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

# changes
set cells_after [cell_state]
set nets_after [net_state]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name $spaced {
  dict set rerouted $name 1
}
set rerouted_set $rerouted
set rerouted [lsort [dict keys $rerouted]]

# new wires for the changed nets
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set router_violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# the router also moves the wires of neighbouring nets
set rewired {}
dict for {name wire} [wire_state] {
  if {![dict exists $rerouted_set $name] && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire)} {
    lappend rewired $name
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $output.tmp

extract after
set after [lindex [check $output.tmp after] 0]
file delete {*}[glob $work/before_*.spef $work/after_*.spef]

proc cell_lines {title names state} {
  set lines [list "$title: [llength $names]"]
  foreach name $names {
    lappend lines "  $name [lindex [dict get $state $name] 0]"
  }
  return $lines
}

# a repair that leaves a violation stops the flow
set left [failing $after]
if {$router_violations} {
  lappend left "$router_violations router violations"
}
if {$antenna_violations} {
  lappend left "$antenna_violations antenna violations"
}
set passed [expr {![llength $left]}]
set written [expr {$passed || !$last_round ? $output : "$::env(RESULTS_DIR)/$::env(ECO_OUTPUT)-failed.odb"}]
file rename -force $output.tmp $written
note_parasitics $written after

set summary [list "eco of cpr: [llength $added] cells added, [llength $resized] resized,\
 [llength $moved] moved, [llength $removed] removed, [llength $rerouted] nets rerouted,\
 [llength $rewired] more nets with wires moved by the router" \
  "repaired [join $to_repair {, }]" "input $input" "output $written" \
  "router violations $router_violations, antenna violations $antenna_violations" \
  [expr {$passed ? "nothing left failing" : "still failing: [join $left {, }]"}] \
  "[llength $spaced] nets given signal_spacing" "" \
  "before: $table_title" [figure_table $before] "" "after" [figure_table $after] "" \
  "took [expr {[clock seconds] - $started}] s"]
set details [list ""]
lappend details {*}[cell_lines "cells added" $added $cells_after]
lappend details "cells resized: [llength $resized]"
foreach name $resized {
  lappend details "  $name [lindex [dict get $cells_before $name] 0] to [lindex [dict get $cells_after $name] 0]"
}
lappend details {*}[cell_lines "cells moved" $moved $cells_after]
lappend details {*}[cell_lines "cells removed" $removed $cells_before]
lappend details "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  lappend details "  $name"
}
lappend details "nets given signal_spacing: [llength $spaced]"
foreach name $spaced {
  lappend details "  $name"
}
lappend details "other nets with wires moved by the router: [llength $rewired]"
foreach name $rewired {
  lappend details "  $name"
}
write_report $summary $details

if {!$passed && $last_round} {
  error "eco: the repaired layout still fails ([join $left {, }]); see $report_file"
}
