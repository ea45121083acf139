# Spare-cell islands for metal-only revisions. The grid is square and turned by 45 degrees,
# with points 140 um apart along x and y on alternate lines, so that each island covers a
# diamond of 140 um Manhattan reach. Each point goes to the nearest place where three rows are
# free of macros and halos over the island's width, and is dropped if that lies more than
# 30 um away. Detailed placement then legalizes the islands in the gaps of the placed logic.
# the stage's own namespace, since the flow sources it inside a procedure
namespace eval spares {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {round(140.0 * $dbu)}]
  set reach [expr {round(30.0 * $dbu)}]
  set island_rows 3

  set island_cells {
    flop_0 sg13g2_sdfrbp_1 flop_1 sg13g2_sdfrbp_1
    nand4_0 sg13g2_nand4_1 nand4_1 sg13g2_nand4_1 nand4_2 sg13g2_nand4_1 nand4_3 sg13g2_nand4_1
    nor4_0 sg13g2_nor4_1
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 buf_0 sg13g2_buf_2
    mux2_0 sg13g2_mux2_1 xor2_0 sg13g2_xor2_1 aoi21_0 sg13g2_a21oi_1 oai21_0 sg13g2_o21ai_1
    cgate_0 sg13g2_slgcp_1 tielo_0 sg13g2_tielo
    diode_0 sg13g2_antennanp
  }

  # island width: the cells' total width shared by the rows
  set island_width 0
  foreach {role master_name} $island_cells {
    set island_width [expr {$island_width + [[[ord::get_db] findMaster $master_name] getWidth]}]
  }
  set island_width [expr {$island_width / $island_rows + 4 * $dbu}]

  # free spans of each row, macros and their halos taken out
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      error "spares: [$inst getName] has no halo"
    }
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
      lassign $area left bottom right top
      if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
      set cut {}
      foreach span $spans {
        lassign $span from to
        if {$right <= $from || $left >= $to} {
          lappend cut $span
          continue
        }
        if {$left > $from} { lappend cut [list $from $left] }
        if {$right < $to} { lappend cut [list $right $to] }
      }
      set spans $cut
    }
    lappend rows [list [$box yMin] $spans $row]
  }
  set rows [lsort -integer -index 0 $rows]

  # spans free in three neighbouring rows
  proc common_spans {first second} {
    set common {}
    foreach a $first {
      foreach b $second {
        set from [expr {max([lindex $a 0], [lindex $b 0])}]
        set to [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$to > $from} { lappend common [list $from $to] }
      }
    }
    return $common
  }

  set row_height [[[lindex $rows 0 2] getBBox] dy]
  set stacks {}
  for {set index 0} {$index + $island_rows <= [llength $rows]} {incr index} {
    set spans [lindex $rows $index 1]
    set bottom [lindex $rows $index 0]
    for {set next 1} {$next < $island_rows} {incr next} {
      if {[lindex $rows [expr {$index + $next}] 0] != $bottom + $next * $row_height} {
        set spans {}
      }
      set spans [common_spans $spans [lindex $rows [expr {$index + $next}] 1]]
    }
    foreach span $spans {
      lassign $span from to
      if {$to - $from >= $island_width} {
        lappend stacks [list $index [expr {$from + $island_width / 2}] [expr {$to - $island_width / 2}]]
      }
    }
  }

  set middle [expr {$island_rows * $row_height / 2}]
  set cover [expr {round(145.0 * $dbu)}]
  # Global placement may leave a register over a macro or its halo; legalization takes it to the
  # nearest edge of that area, so it is counted there.
  proc legal_point {x y} {
    variable blocked
    foreach area $blocked {
      lassign $area left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set edges [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    }
    return [list $x $y]
  }
  set all_registers {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend all_registers [legal_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  proc nearest_free {x y limit} {
    variable stacks
    variable rows
    variable middle
    set best {}
    set best_distance $limit
    foreach stack $stacks {
      lassign $stack index from to
      set stack_x [expr {min(max($x, $from), $to)}]
      set stack_y [expr {[lindex $rows $index 0] + $middle}]
      set distance [expr {abs($stack_x - $x) + abs($stack_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $index $stack_x $stack_y]
        set best_distance $distance
      }
    }
    return $best
  }

  proc reached {centres x y} {
    variable cover
    foreach centre $centres {
      if {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y) <= $cover} { return 1 }
    }
    return 0
  }

  # Registers that the grid leaves farther than 145 um from an island centre, in channels and at
  # the core's edge, get islands of their own: each at the free place nearest such a register
  # that reaches the most of them. With the island's own 20 um and 5 um for legalization, every register
  # stays within 170 um of each spare.
  proc island_centres {offset_x offset_y} {
    variable core
    variable step
    variable reach
    variable cover
    variable all_registers
    set centres {}
    set line 0
    for {set y [expr {[$core yMin] + $offset_y}]} {$y < [$core yMax]} {incr y $step} {
      for {set x [expr {[$core xMin] + $offset_x + ($line % 2) * $step}]} {$x < [$core xMax]} {incr x [expr {2 * $step}]} {
        set best [nearest_free $x $y [expr {$reach + 1}]]
        if {$best eq {}} continue
        set apart 1
        foreach centre $centres {
          if {abs([lindex $centre 1] - [lindex $best 1]) + abs([lindex $centre 2] - [lindex $best 2]) < $step} {
            set apart 0
          }
        }
        if {$apart} { lappend centres $best }
      }
      incr line
    }
    set grid [llength $centres]

    while 1 {
      set uncovered {}
      foreach register $all_registers {
        if {![reached $centres {*}$register]} { lappend uncovered $register }
      }
      if {$uncovered eq {}} break
      set best {}
      set best_count 0
      foreach register $uncovered {
        set candidate [nearest_free {*}$register {}]
        set count 0
        foreach other $uncovered {
          if {abs([lindex $candidate 1] - [lindex $other 0]) + abs([lindex $candidate 2] - [lindex $other 1]) <= $cover} { incr count }
        }
        if {$count > $best_count} {
          set best $candidate
          set best_count $count
        }
      }
      if {$best eq {}} {
        lassign [lindex $uncovered 0] x y
        lassign [nearest_free $x $y {}] index free_x free_y
        error [format "spares: %d registers out of reach of any free place, the first at %.1f %.1f um, whose nearest free place is at %.1f %.1f um" \
          [llength $uncovered] [expr {$x / double($::spares::dbu)}] [expr {$y / double($::spares::dbu)}] \
          [expr {$free_x / double($::spares::dbu)}] [expr {$free_y / double($::spares::dbu)}]]
      }
      lappend centres $best
    }
    return [list $grid $centres]
  }

  # the grid's origin that needs the fewest islands, of eight
  set centres {}
  foreach offset_y {0.5 1.0} {
    foreach offset_x {0.5 1.0 1.5 2.0} {
      lassign [island_centres [expr {round($offset_x * $step)}] [expr {round($offset_y * $step / 2)}]] grid candidate
      puts [format "spares: grid origin %.0f %.0f um, %d islands, %d on the grid" [expr {$offset_x * $step / double($dbu)}] \
        [expr {$offset_y * $step / 2 / double($dbu)}] [llength $candidate] $grid]
      if {$centres eq {} || [llength $candidate] < [llength $centres]} {
        set centres $candidate
      }
    }
  }
  puts "spares: [llength $centres] islands"

  # registers by clock domain, for the spare flip-flops' clock and reset
  source [file join [file dirname [info script]] clock_source.tcl]
  set domain_net [dict create \
    core_clk [[[$block findInst u_core_clock_root.u_root_gate.u_gate] findITerm GCLK] getNet] \
    apb_clk [[[$block findInst u_apb_clock_mux.u_mux] findITerm X] getNet]]
  proc tied {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  # registers without a reset have their reset pin tied high, so they give no reset net
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set port [clock_source $clock]
    if {![dict exists $domain_net $port]} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL" || [tied $reset]} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $port [expr {$clock eq [dict get $domain_net $port]}] $reset]
  }

  proc nearest_registers {registers x y count} {
    set ranked {}
    foreach register $registers {
      lappend ranked [list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] $register]
    }
    return [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
  }

  # cells of each island in three rows, inputs tied low, outputs open
  set island 0
  set cell_count 0
  foreach centre $centres {
    lassign $centre index x y
    set prefix [format spare_%03d $island]

    set votes [dict create core_clk 0 apb_clk 0]
    foreach register [nearest_registers $registers $x $y 8] {
      dict incr votes [lindex $register 2]
    }
    set port [expr {[dict get $votes apb_clk] > [dict get $votes core_clk] ? "apb_clk" : "core_clk"}]
    set clock [dict get $domain_net $port]
    set reset "NULL"
    set gated_reset "NULL"
    foreach register [nearest_registers $registers $x $y 256] {
      if {[lindex $register 2] ne $port} continue
      if {[lindex $register 3]} {
        set reset [lindex $register 4]
        break
      }
      if {$gated_reset eq "NULL"} { set gated_reset [lindex $register 4] }
    }
    if {$reset eq "NULL"} { set reset $gated_reset }
    if {$reset eq "NULL"} {
      error "spares: no $port register with a reset near island $island"
    }

    # cells fill a row up to the island's width, and each row is centred on the island
    set row_index 0
    set filled 0
    set row_of {}
    set row_widths [lrepeat $island_rows 0]
    foreach {role master_name} $island_cells {
      set width [[[ord::get_db] findMaster $master_name] getWidth]
      lappend row_of $row_index
      lset row_widths $row_index [expr {[lindex $row_widths $row_index] + $width}]
      set filled [expr {$filled + $width}]
      if {$filled >= $island_width - 4 * $dbu && $row_index < $island_rows - 1} {
        incr row_index
        set filled 0
      }
    }
    set row_filled [lrepeat $island_rows 0]
    foreach {role master_name} $island_cells row_index $row_of {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      incr cell_count
      set row [lindex $rows [expr {$index + $row_index} ] 2]
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set row_left [expr {$x - [lindex $row_widths $row_index] / 2}]
      set left [expr {$origin + (($row_left + [lindex $row_filled $row_index] - $origin) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      lset row_filled $row_index [expr {[lindex $row_filled $row_index] + [$master getWidth]}]
      if {$role eq "tielo_0"} {
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$inst findITerm L_LO] connect $tie_net
      }
    }

    # The island's clock gate is on the domain's clock, and its enable and test enable on the
    # tie-low, so that the flops draw no clock power until a revision moves the enable. Every
    # other input but the flops' clock and reset is on the tie-low too; that net is held, since a
    # constant net has no fanout limit in timing and gets no buffers.
    set gated_clock [odb::dbNet_create $block ${prefix}_clock]
    $gated_clock setSigType CLOCK
    [[$block findInst ${prefix}_cgate_0] findITerm GCLK] connect $gated_clock
    foreach {role master_name} $island_cells {
      set inst [$block findInst ${prefix}_$role]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match diode_* $role]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match flop_* $role] && $pin in {CLK RESET_B}} {
          $iterm connect [expr {$pin eq "CLK" ? $gated_clock : $reset}]
        } elseif {[string match cgate_* $role] && $pin eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
    }
    $tie_net setDoNotTouch 1

    # dont_touch on the logic gates alone, since the tree builder stops at a dont_touch flip-flop
    # or clock gate
    foreach {role master_name} $island_cells {
      if {![regexp {^(flop|cgate)_} $role]} {
        [$block findInst ${prefix}_$role] setDoNotTouch 1
      }
    }
    puts [format "spares: %s at %.1f %.1f um, %s, reset %s" $prefix [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $port [$reset getName]]
    incr island
  }
  global_connect
  puts "spares: $island islands, $cell_count cells"
}
