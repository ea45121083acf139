# The metal revision's cells and nets are held from the netlist on. Each revision bit is one net
# from its tie cell to the read multiplexer, with the other cell of its pair unconnected beside
# it; without the hold the unconnected cell is removed as dead logic and the tie repair gives the
# bit a new cell of another name.
set block [ord::get_db_block]

set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match u_apb_regs.u_revision.* [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 16} {
  error "revision cells: [llength $revision_cells] metal revision cells, 16 expected"
}
set revision_nets 0
foreach inst $revision_cells {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    error "revision cells: [$inst getName] is a [[$inst getMaster] getName], not a tie cell"
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads == 1} {
      $net setDoNotTouch 1
      incr revision_nets
    } elseif {$loads != 0} {
      error "revision cells: [$net getName] has $loads loads, one expected"
    }
  }
}
if {$revision_nets != 8} {
  error "revision cells: $revision_nets metal revision nets with one load each, 8 expected"
}
puts "revision cells: 16 metal revision cells and their 8 nets held"
