# A spare flip-flop sees no clock in the base: its island's clock gate holds it off, with the
# enable on the island's tie-low, until a revision moves the enable. Given the flip-flop's clock
# or reset pin, held_off is 1 exactly then; the tree builder may have put a buffer after the gate.
proc held_off {pin} {
  if {![regexp {^(spare_[0-9]{3})_(flop_[0-9]+)/(CLK|RESET_B)$} [get_full_name $pin] -> island flop]} {
    return 0
  }
  set gate_enable [get_pins -quiet ${island}_cgate_0/GATE]
  set net [get_nets -quiet -of_objects [get_pins -quiet ${island}_$flop/CLK]]
  if {[llength $gate_enable] != 1 || [llength $net] != 1} {
    return 0
  }
  for {set level 0} {$level < 8} {incr level} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [lindex $drivers 0]
    if {[get_full_name $driver] eq "${island}_cgate_0/GCLK"} {
      return [expr {[get_full_name [get_nets -of_objects $gate_enable]] eq "${island}_low"}]
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/A]]
    if {[llength $net] != 1} {
      return 0
    }
  }
  return 0
}
