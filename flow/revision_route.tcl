# Scratch session of the metal revision: the changed nets are routed on Metal2 and Metal3 while
# every other net, and the part of each changed net that stays, is held as special wiring.
# The router moves any regular wire near its work, whatever its type, so nothing else may be
# left regular here. The session reads the DEF, since the database of the flow crashes it.
set input $::env(REVISION_PRUNED_DEF)
set plan_file $::env(REVISION_PLAN)
set output $::env(REVISION_ROUTED_DEF)
set report_dir $::env(REPORTS_DIR)
file delete -force $output

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
read_layout $input
set block [ord::get_db_block]

# the plan: for each changed net, the pins its remaining wiring reaches and the joint
set changed {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      dict set changed $name {anchor {} covered {}}
    }
    anchor {
      dict set changed $name anchor [lrange $fields 1 3]
    }
    covered {
      dict with changed $name {
        lappend covered [lindex $fields 1]
      }
    }
    route {}
    default {
      error "revision route: unparsed plan line $line"
    }
  }
}
close $plan

# A covered pin is taken off its net for this session, so the held wiring leaves out its own
# Metal1 shapes and Via1 cuts on such a pin: left in, they read as shorts to the pin, as Metal1
# islands under the minimum area and as cuts without enclosure. The revised DEF keeps them.
proc overlaps {layer x1 y1 x2 y2 rects} {
  foreach rect $rects {
    lassign $rect rect_layer rx1 ry1 rx2 ry2
    if {$rect_layer eq $layer && $x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1} {
      return 1
    }
  }
  return 0
}

proc hold_wiring {net {covered_rects {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {([$shape xMin] + [$shape xMax] - [$box xMin] - [$box xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax] - [$box yMin] - [$box yMax]) / 2}]
      set split 0
      set upper {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        set rect [list $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        if {[overlaps [$layer getName] {*}[lrange $rect 1 end] $covered_rects]} {
          set split 1
        } elseif {[$layer getType] eq "ROUTING"} {
          lappend upper $rect
        }
      }
      if {!$split} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        # the cut goes too, since a cut without its lower enclosure breaks the enclosure rule
        foreach rect $upper {
          odb::dbSBox_create $swire {*}$rect NONE
        }
      }
    } else {
      set layer [$shape getTechLayer]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[overlaps [$layer getName] {*}$rect $covered_rects]} continue
      odb::dbSBox_create $swire $layer {*}$rect NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc iterm_of {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc pin_rects {iterm} {
  set rects {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $rects
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set covered_rects {}
  if {[dict exists $changed $name]} {
    foreach pin [dict get $changed $name covered] {
      lappend covered_rects {*}[pin_rects [iterm_of $pin]]
    }
  }
  incr held_shapes [hold_wiring $net $covered_rects]
  if {![dict exists $changed $name]} {
    $net setSpecial
    incr held_nets
  }
}
puts "revision route: $held_nets nets and $held_shapes shapes held as special wiring"

# The router joins each changed net's new pins to its remaining wiring at a pin placed on that
# wiring; the pins the wiring already reaches are taken off the net for this session.
set tech [ord::get_db_tech]
set anchors 0
dict for {name entry} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revision route: no net $name"
  }
  foreach pin [dict get $entry covered] {
    [iterm_of $pin] disconnect
  }
  set anchor [dict get $entry anchor]
  if {$anchor ne ""} {
    lassign $anchor layer_name x y
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set bterm [odb::dbBTerm_create $net "revision_joint_[incr anchors]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
  }
}
puts "revision route: [dict size $changed] changed nets, $anchors joints"

# no cell may be added, so the router's own antenna cure is kept off these nets
dict for {name entry} $changed {
  [$block findNet $name] setDoNotTouch 1
}

set_routing_layers -signal Metal2-Metal3
global_route -guide_file $report_dir/revision_route.guide -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
  -output_drc $report_dir/revision_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "revision route: router violations $violations"
if {$violations != 0} {
  error "revision route: $violations router violations, see $report_dir/revision_route_drc.rpt"
}

# only the new wiring of the changed nets is written
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    if {[dict exists $changed [$net getName]] || [$net getSigType] ni {POWER GROUND}} {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $output
