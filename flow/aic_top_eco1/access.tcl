# Pin access of the new cells under the start's wires
#
# Sourced by the change stage. The detailed router moves the start's wires
# that run over a new cell's pins, and each net that it moves counts as
# rerouted. This search moves each new cell, within a few rows and microns of
# its legal place, to the free place where the fewest nets that keep their
# wires run over its pins on M1 and M2 (wires, and vias down to M1 or M2).

# Return the signal pin boxes of a master in its own frame
proc access_pin_boxes {master} {
  global access_masters
  set name [$master getName]
  if {[dict exists $access_masters $name]} {
    return [dict get $access_masters $name]
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M1 M2}} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  dict set access_masters $name $boxes
  return $boxes
}

# Return the pin boxes of a master placed at x, y in an orientation, grown by
# the margins given
proc access_placed_boxes {master x y orient grow_x grow_y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set placed {}
  foreach box [access_pin_boxes $master] {
    lassign $box x0 y0 x1 y1
    switch -- $orient {
      R0 {}
      MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
      MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
      R180 { lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1 }
      default { error "change: no pin access rule for orientation $orient" }
    }
    lappend placed [list [expr {$x + $x0 - $grow_x}] [expr {$y + $y0 - $grow_y}] [expr {$x + $x1 + $grow_x}] [expr {$y + $y1 + $grow_y}]]
  }
  return $placed
}

# Return the boxes of a wire's segments on M1 and M2 and of its vias down to
# M1 or M2, decoded from its path points
proc access_wire_boxes {wire} {
  global access_decoder
  if {![info exists access_decoder]} {
    set access_decoder [odb::dbWireDecoder]
  }
  set boxes {}
  $access_decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$access_decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$access_decoder getLayer]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$access_decoder getPoint] : [$access_decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $layer ne "" && [$layer getName] in {M1 M2}} {
        lassign $last ax ay
        lassign $point bx by
        set half [expr {[$layer getWidth] / 2}]
        lappend boxes [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
          [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$access_decoder getVia] : [$access_decoder getTechVia]}]
      if {$last ne "" && [[$via getBottomLayer] getName] in {M1 M2}} {
        lassign $last x y
        set box [$via getBBox]
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  return $boxes
}

# Return the number of kept nets whose M1 or M2 shapes meet the boxes
proc access_cost {boxes} {
  global access_bins access_bin
  set nets [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $access_bin}]} {$bx <= $x1 / $access_bin} {incr bx} {
      for {set by [expr {$y0 / $access_bin}]} {$by <= $y1 / $access_bin} {incr by} {
        if {![info exists access_bins($bx,$by)]} {
          continue
        }
        foreach shape $access_bins($bx,$by) {
          lassign $shape net s0 t0 s1 t1
          if {$s0 < $x1 && $s1 > $x0 && $t0 < $y1 && $t1 > $y0} {
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [dict size $nets]
}

# Move the new cells to the free places with the fewest kept wires over their
# pins
proc access_search {insts kept_nets} {
  global block fence change access_bins access_bin access_masters
  set access_masters [dict create]
  set access_bin [ord::microns_to_dbu 1.0]
  array unset access_bins
  set site [[lindex [$block getRows] 0] getSpacing]
  set reach [ord::microns_to_dbu $change(access_reach)]
  set grow_x [ord::microns_to_dbu $change(access_grow)]
  set grow_y [ord::microns_to_dbu $change(access_grow)]
  set gap [expr {2 * $change(padding) * $site}]
  set x_min [expr {[$fence xMin] - $reach - $access_bin}]
  set x_max [expr {[$fence xMax] + $reach + $access_bin}]
  set y_min [expr {[$fence yMin] - $reach - $access_bin}]
  set y_max [expr {[$fence yMax] + $reach + $access_bin}]

  # The kept nets' shapes on M1 and M2, in bins of 1 um
  set shapes 0
  foreach net $kept_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set id [$net getId]
    foreach box [access_wire_boxes $wire] {
      lassign $box x0 y0 x1 y1
      if {$x1 < $x_min || $x0 > $x_max || $y1 < $y_min || $y0 > $y_max} {
        continue
      }
      for {set bx [expr {$x0 / $access_bin}]} {$bx <= $x1 / $access_bin} {incr bx} {
        for {set by [expr {$y0 / $access_bin}]} {$by <= $y1 / $access_bin} {incr by} {
          lappend access_bins($bx,$by) [list $id $x0 $y0 $x1 $y1]
        }
      }
      incr shapes
    }
  }

  # The rows of the band and the cells on each
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    if {$ry < [$fence yMin] - $reach || $ry > [$fence yMax] + $reach} {
      continue
    }
    dict set rows $ry [$row getOrient]
  }
  array set cells {}
  set new_names [dict create]
  foreach inst $insts {
    dict set new_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x_min || [$box xMin] > $x_max} {
      continue
    }
    # A cell covers every row that its outline meets
    dict for {ry orient} $rows {
      if {[$box yMin] <= $ry && [$box yMax] > $ry} {
        lappend cells($ry) [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }

  set moved 0
  set before 0
  set after 0
  # The costliest cells choose first
  set order {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set cost [access_cost [access_placed_boxes $master $x $y [$inst getOrient] $grow_x $grow_y]]
    lappend order [list $cost $inst]
    incr before $cost
  }
  foreach item [lsort -integer -decreasing -index 0 $order] {
    lassign $item cost inst
    if {!$cost} {
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set best [list $cost 0 $x $y [$inst getOrient]]
    dict for {ry orient} $rows {
      if {abs($ry - $y) > $reach || $ry < [$fence yMin] || $ry + $height > [$fence yMax]} {
        continue
      }
      # A cell of more than one row is left where it stands
      if {$height > [[[lindex [$block getRows] 0] getSite] getHeight]} {
        continue
      }
      set others [expr {[info exists cells($ry)] ? $cells($ry) : {}}]
      for {set cx [expr {$x - ($reach / $site) * $site}]} {$cx <= $x + $reach} {incr cx $site} {
        if {$cx < [$fence xMin] || $cx + $width > [$fence xMax]} {
          continue
        }
        set free 1
        foreach other $others {
          lassign $other o0 o1 other_name
          if {$other_name eq $name} {
            continue
          }
          if {$cx < $o1 + $gap && $cx + $width + $gap > $o0} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set candidate [access_cost [access_placed_boxes $master $cx $ry $orient $grow_x $grow_y]]
        set distance [expr {abs($cx - $x) + abs($ry - $y)}]
        if {$candidate < [lindex $best 0] || ($candidate == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $candidate $distance $cx $ry $orient]
        }
      }
    }
    lassign $best cost distance bx by borient
    incr after $cost
    if {$bx == $x && $by == $y} {
      continue
    }
    # Take the cell off its old rows and put it on the new one
    dict for {ry orient} $rows {
      if {[info exists cells($ry)]} {
        set cells($ry) [lsearch -all -inline -not -index 2 -exact $cells($ry) $name]
      }
    }
    lappend cells($by) [list $bx [expr {$bx + $width}] $name]
    $inst setOrient $borient
    $inst setLocation $bx $by
    incr moved
  }
  note "pin access: $shapes kept M1 and M2 shapes, $moved of [llength $insts] new cells moved, kept nets over new pins $before before, $after after"
}
