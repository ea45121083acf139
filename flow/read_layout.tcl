# a layout from DEF, with the technology, cell and memory LEF of the flow
proc read_layout {def} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
}
