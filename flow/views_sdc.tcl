# stand-alone SDC of one mode at one corner, from the committed SDC on the routed netlist
# VIEW_MODE, VIEW_SDC, VIEW_CORNER, VIEW_NETLIST, VIEW_SPEF, VIEW_OUT; run from the repository root
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# routed netlist, one corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design cpr
read_spef $::env(VIEW_SPEF)

# sign-off's port budget procedures are loaded here, as sign-off loads them, and the SDC's own
# source line for them is skipped
set budget_procs /opt/signoff/sdc.tcl
source $budget_procs
set ::clock_tree_built 1

# The committed SDC runs in a second interpreter. Its SDC commands are written out as text, with
# collections as get_ports and get_clocks calls, and each written line is then applied to the timer,
# so that a later at_mean_arrival sees the same constraints as in sign-off.
set objects {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs}
set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
}
set written {}
set comments_done {}
set means {}
set paragraph ""

proc sdc_word {word} {
  if {[regexp {^\[(get|all)_\w+( .*)?\]$} $word]} {
    return $word
  }
  # a list of clocks, as all_clocks gives it
  set names {}
  foreach item $word {
    if {![regexp {^\[get_clocks (\S+)\]$} $item -> name]} {
      return [list $word]
    }
    lappend names {*}$name
  }
  if {[llength $names] > 1} {
    return "\[get_clocks [list $names]\]"
  }
  return [list $word]
}

proc sdc_object {kind args} {
  if {$kind in {all_inputs all_outputs}} {
    return "\[[join [concat $kind $args]]\]"
  }
  set names [concat {*}$args]
  if {[llength $names] == 1 && [regexp {^[\w.]+$} $names]} {
    return "\[$kind $names\]"
  }
  return "\[$kind {[join $names]}\]"
}

proc all_clocks_words {} {
  lmap clock [all_clocks] { format {[get_clocks %s]} [get_property $clock name] }
}

proc sdc_property {target name} {
  uplevel #0 [list get_property [uplevel #0 [list subst $target]] $name]
}

# the words of at_mean_arrival, with a mark in place of the reference pin
proc mean_arrival {clock} {
  global means
  regexp {^\[get_clocks (\S+)\]$} $clock -> clock
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  return [list -clock $clock -reference_pin mean:$clock]
}

# The mean arrival is added to an input's delay and taken off an output's, which is what the
# reference pin does when it lies at the mean.
proc port_delay {command words} {
  global means
  set kept {}
  set positional {}
  set clock ""
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {$word eq "-reference_pin"} {
      incr at
      if {![regexp {^mean:(\S+)$} [lindex $words $at] -> clock]} {
        error "$command names a reference pin of its own: [lindex $words $at]"
      }
    } elseif {$word eq "-clock"} {
      lappend kept $word [lindex $words [incr at]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend kept $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional delay ports
  if {$clock ne ""} {
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [format %.4f [expr {$delay + $sign * [dict get $means $clock]}]]
  }
  return [concat $kept [list $delay $ports]]
}

# comment lines of the source above a call, each written once, and a blank line where the
# source starts a new paragraph
proc comments_above {file line} {
  global comments_done paragraph
  set text [split [read [set channel [open $file]]] \n]
  close $channel
  set first $line
  while {$first > 1 && [string trim [lindex $text [expr {$first - 2}]]] ne ""} {
    incr first -1
  }
  set found {}
  for {set number $first} {$number < $line} {incr number} {
    set source_line [string trim [lindex $text [expr {$number - 1}]]]
    if {[string match #* $source_line] && "$file:$number" ni $comments_done} {
      lappend comments_done $file:$number
      lappend found $source_line
    }
  }
  set lines {}
  if {"$file:$first" ne $paragraph} {
    set paragraph $file:$first
    lappend lines ""
  }
  return [concat $lines $found]
}

proc apply_sdc {command sites args} {
  global written
  set file [lindex $sites end 0]
  foreach site $sites {
    if {[lindex $site 0] eq $file} {
      lappend written {*}[comments_above {*}$site]
    }
  }
  if {$command in {set_input_delay set_output_delay}} {
    set args [port_delay $command $args]
  }
  set line [join [concat $command [lmap word $args { sdc_word $word }]]]
  uplevel #0 $line
  lappend written $line
}

interp create writer
foreach command $objects {
  writer alias $command sdc_object $command
}
writer alias all_clocks all_clocks_words
writer alias get_property sdc_property
writer alias at_mean_arrival mean_arrival
writer alias apply_command apply_sdc
writer eval {
  # the source lines that led to a call, outermost first
  proc call_sites {} {
    set sites {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
        lappend sites [list [dict get $frame file] [dict get $frame line]]
      }
    }
    return $sites
  }
  rename source tcl_source
  proc source {file} {
    if {[file normalize $file] ne [file normalize $::budget_procs]} {
      uplevel #0 [list tcl_source $file]
    }
  }
}
writer eval [list set ::budget_procs $budget_procs]
foreach command $commands {
  writer eval [list proc $command args "apply_command $command \[call_sites\] {*}\$args"]
}
writer eval [list tcl_source $sdc]

# the written file
set header [list \
  "# written by flow/views_sdc.tcl from $sdc for mode $mode at $cell_corner" \
  "# The environment is merged in, and each port delay counts from the clock edge at the block's clock" \
  "# port: the budget plus the clock's mean arrival at its registers for an input, less it for an output."]
dict for {clock mean} $means {
  lappend header [format "# mean arrival of %s: %.4f ns" $clock $mean]
}
set channel [open $::env(VIEW_OUT) w]
puts $channel [join [concat $header $written] \n]
close $channel
puts "DONE [llength $written] lines, means $means"
