# clock domain of a clock pin: back through buffers, clock gates and the functional side of the
# clock muxes to a clock port
proc clock_source {net} {
  upvar #0 clock_source_of known
  if {[info exists known($net)]} {
    return $known($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      switch -glob $master {
        sg13g2_mux2* { set pin A0 }
        sg13g2_*gcp* { set pin CLK }
        default { set pin A }
      }
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set known($net) $source
  return $source
}
