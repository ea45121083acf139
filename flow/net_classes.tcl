# Nets whose glitch can upset state, by kind: the clock networks, the asynchronous reset trees
# and the scan enable and scan mode trees. Each kind is a dict of net names to the timer's nets.
proc glitch_net_classes {} {
  set clock_nets {}
  foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    if {[llength [get_property $pin clocks]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set clock_nets [get_full_name $net] $net
      }
    }
  }

  # reset nets reach back through every combinational cell to a register, a port or a tie cell
  set reset_nets {}
  set pending [get_nets -quiet -of_objects [concat [get_pins -quiet -hierarchical -filter "lib_pin_name==RESET_B" *] \
    [get_pins -quiet -hierarchical -filter "lib_pin_name==SET_B" *]]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $reset_nets $name]} continue
    dict set reset_nets $name $net
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]
        || [string match *tie* [get_property $cell ref_name]]} continue
    foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      set upstream [get_nets -quiet -of_objects $input]
      if {$upstream ne ""} {
        lappend pending $upstream
      }
    }
  }

  list clock $clock_nets reset $reset_nets scan_en [port_tree scan_en] scan_mode [port_tree scan_mode]
}

# The scan enable and scan mode trees run from their port through buffers and inverters. The
# scan mode nets select the clock multiplexers and enable the root gate's test input.
proc port_tree {port} {
  set nets {}
  set pending [get_nets -quiet -of_objects [get_ports $port]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} continue
    dict set nets $name $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $nets
}
