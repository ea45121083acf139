# Power of the final layout at the typical corner, with the pin activity of the operating-point run
foreach name {POWER_LAYOUT POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set layout $::env(POWER_LAYOUT)
set spef $::env(POWER_SPEF)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set report_file $::env(POWER_OUT)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
foreach file [concat [list $layout $spef $sdc $activity] $libraries] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

# layout, libraries, constraints, parasitics
foreach library $libraries {
  read_liberty $library
}
if {[file extension $layout] eq ".def"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Activity per pin, by the instance name with its escapes taken out, else that of the pin's net.
# Every pin without either is counted, since the estimator would fill it in from the clocks.
namespace eval ::power {}
source $activity
set annotated 0
set by_net 0
set mirrored 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  set net [$pin net]
  set net_name [expr {$net ne "NULL" ? [string map {\\ {}} [get_full_name $net]] : ""}]
  if {[info exists ::power::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::power::activity($name)
    incr annotated
  } elseif {$net_name ne "" && [info exists ::power::activity($net_name)]} {
    sta::set_power_pin_activity $pin {*}$::power::activity($net_name)
    incr by_net
  } elseif {$net eq "NULL" && [regexp {\.(Q|Q_N)$} $name -> output]} {
    # an open flip-flop output toggles with the other one and is high while that one is low
    set other [expr {$output eq "Q" ? "Q_N" : "Q"}]
    foreach candidate [get_pins -of_objects [$pin instance]] {
      set candidate_net [$candidate net]
      if {[get_property $candidate lib_pin_name] ne $other || $candidate_net eq "NULL"} continue
      set key [string map {\\ {}} [get_full_name $candidate_net]]
      if {[info exists ::power::activity($key)]} {
        lassign $::power::activity($key) rate duty
        sta::set_power_pin_activity $pin $rate [expr {1.0 - $duty}]
        incr mirrored
      }
    }
  } elseif {[get_property $pin direction] ni {power ground internal}} {
    incr missing
  }
}
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [info exists ::power::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::power::activity($name)
    incr ports
  }
}

# report
set channel [open $report_file w]
puts $channel "power at the typical corner, layout $layout"
puts $channel "activity $activity: $annotated pins by their own name, $by_net by their net's,\
  $mirrored open flip-flop outputs from the other output, $ports input ports; $missing pins without"
close $channel
report_power -digits 5 > $report_file.full
set full [open $report_file.full]
set text [read $full]
close $full
set channel [open $report_file a]
puts $channel $text
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total
puts $channel [format "POWER TOTAL %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
close $channel
file delete $report_file.full
if {$missing > 0} {
  puts "NOTE $missing pins have no activity of their own"
}
puts "DONE"
