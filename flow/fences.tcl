# Fence membership

# Add the free cells that stand inside a fence to the fence's group
# Repair and the clock tree add cells without a group, and the legalizer keeps
# such cells out of every fence. Those placed inside one must join it first.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $fences]} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined free cells joined the fence they stand in"
  keep_inside_fences $fences
}

# Move each fence member that sticks out of its fence back inside it
# A cell that the clock tree or repair widens keeps its origin, so a mirrored
# cell at a fence's edge grows across it. The legalizer cannot place such a
# cell from where it stands, and then places the whole fence again from its
# edges: in the top's clock tree stage the east band was packed against its
# north and south edges (90% of the rows there, 20% in the middle), which the
# detailed router could not wire.
proc keep_inside_fences {fences} {
  set moved 0
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    foreach inst [$group getInsts] {
      if {[$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set dx 0
      set dy 0
      if {[$box xMin] < $x0} {
        set dx [expr {$x0 - [$box xMin]}]
      } elseif {[$box xMax] > $x1} {
        set dx [expr {$x1 - [$box xMax]}]
      }
      if {[$box yMin] < $y0} {
        set dy [expr {$y0 - [$box yMin]}]
      } elseif {[$box yMax] > $y1} {
        set dy [expr {$y1 - [$box yMax]}]
      }
      if {$dx != 0 || $dy != 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        incr moved
      }
    }
  }
  puts "fences: $moved fence cells moved back inside their fence"
}

# Add each of the given free cells that stands within reach of a fence, in
# the channel beside it, to that fence
proc join_nearest_fence {insts reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      set group [lindex [$region getGroups] 0]
      if {$group eq ""} {
        continue
      }
      foreach fence [$region getBoundaries] {
        set dx [expr {max([$fence xMin] - $x, $x - [$fence xMax], 0)}]
        set dy [expr {max([$fence yMin] - $y, $y - [$fence yMax], 0)}]
        if {$dx + $dy > 0 && $dx <= $reach && $dy <= $reach} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "fences: $joined cells in the channels joined the fence beside them"
}
