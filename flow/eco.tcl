# Timing ECO on the routed database

set ::clock_tree_built 1

# A later round starts from the round before
set eco_source $::env(BUILD_DIR)/5_route
set eco_result 5_eco
if {[info exists ::env(ECO_SOURCE)]} {
  set eco_source $::env(ECO_SOURCE)
  set eco_result $::env(ECO_RESULT)
}
set input $eco_source.odb
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/backend.tcl
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Time on the routed wires
foreach corner {slow fast} {
  read_spef -corner $corner $eco_source.spef
}
# Time the hardened blocks' outputs earlier than their views give them
# A block's fast view can read a path launched inside it later than flat
# timing of both levels does, so hold repair here would stop short of what
# flat timing needs.
if {[info exists eco(block_early_derate)]} {
  foreach {master derate} $eco(block_early_derate) {
    set_timing_derate -early -cell_delay $derate [get_lib_cells */$master]
    puts "eco: early cell delays of $master derated to $derate for repair"
  }
}
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" [worst_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Note every cell's place and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted wires, in the space of the fill
global_route
global_route -start_incremental
remove_fillers
if {$eco_result eq "5_eco" && [file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
# Repair slew with strong buffers only
# Weak repair buffers had landed in the chain of a long path across the die
# and cost it 50 ps.
if {[info exists eco(slew_margin)]} {
  set_dont_use $eco(slew_dont_use)
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
  unset_dont_use $eco(slew_dont_use)
  set_dont_use $design(dont_use)
}

# Size the drivers of the nets that still miss slew on the extracted wires
# The resizer judges a net on its own estimate of the wire and leaves a net
# that the router laid on a thin layer. A buffer or inverter becomes the
# strongest of its kind, and any other driver gets the strong buffer beside it.
if {[info exists eco(slew_buffer)]} {
  set slew_target [expr {[sta::max_slew_check_limit] * (1.0 - $eco(slew_margin) / 100.0)}]
  set sized 0
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set pin [get_pins [$iterm getName]]
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver eq "" || $worst <= $slew_target} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set strong [expr {[string match BUF* $master] ? $eco(slew_buffer) : $eco(slew_inverter)}]
      if {$master ne $strong} {
        $inst swapMaster [[ord::get_db] findMaster $strong]
        incr sized
      }
    } else {
      lassign [$driver getAvgXY] found x y
      insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $eco(slew_buffer) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_slew -net_name eco_slew_net
      incr buffered
    }
    puts [format "eco: %s %.1f ps at the slow corner, driver %s (%s)" [$net getName] $worst [$inst getName] $master]
  }
  puts "eco: $sized slew drivers made stronger, $buffered buffered"
}

repair_timing -setup -setup_margin $eco(setup_margin) -hold -hold_margin $eco(hold_margin)

# Legalize the new and resized cells alone, so that no other net needs routing again
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend placed $inst
  }
}

# Keep a free site on each side of every cell that moves
# Otherwise the round's buffers and upsized flip-flops fill whole gaps of the
# full rows side by side, which crowds the pins that the router must reach.
set padding [expr {[info exists eco(padding)] ? $eco(padding) : 0}]
foreach inst $placed {
  dpl::set_padding_inst $inst $padding $padding
}

# Move the new cells out of the channels beside the fences
# The channels between the bands and the tiles carry the buses that leave the
# bands. Legalized into one after routing, a column of the round's wire
# buffers sat on those wires, and the router left shorts there that no
# reroute cleared. Such cells join the fence beside them and move inside it.
if {[info exists eco(fence_reach)]} {
  join_nearest_fence $placed $eco(fence_reach)
}
join_fences
detailed_placement
foreach inst $placed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $placed] new or resized cells legalized with $padding free sites each side"
check_placement -verbose

# Route again every net of a cell that is new, moved or resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
# The incremental global route counts the routed wires as blockages, so a
# single edge can overflow by one track. The detailed router resolves that.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${eco_result}_congestion.rpt
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# Route, again where the router loses a pin's access
# The detailed router can stop with DRT-1231 on a pin of a cell that the ECO
# did not touch. The nets of that cell then lose their wires too, and the
# route runs again on their global routing guides.
set attempts 3
file delete -force $build/reports/${eco_result}_drc.rpt
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/${eco_result}_drc.rpt -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages]
  if {$attempt == $attempts || ![llength $pins]} {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [regsub {/[^/]*$} $pin ""]]
    if {$inst eq "NULL"} {
      error "eco: no cell of pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
      }
    }
    puts "eco: DRT-1231 on $pin, its cell's nets to route again"
  }
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Stop on any marker that the router left
set markers {}
if {[file exists $build/reports/${eco_result}_drc.rpt]} {
  set file [open $build/reports/${eco_result}_drc.rpt]
  set text [read $file]
  close $file
  set markers [regexp -all -inline -line {^violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)$} $text]
  if {[llength $markers] / 4 != [regexp -all -line {^violation type} $text]} {
    error "eco: some markers of $build/reports/${eco_result}_drc.rpt could not be read"
  }
}
if {[llength $markers]} {
  write_db $build/$eco_result.failed.odb
  foreach {line type sources box} [lrange $markers 0 39] {
    puts "eco: marker $type, $sources, $box"
  }
  error "eco: the router left [expr {[llength $markers] / 4}] markers, see $build/reports/${eco_result}_drc.rpt and $build/$eco_result.failed.odb"
}
write_db $build/$eco_result.odb

# Report on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $build/$eco_result.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$eco_result.spef
}
set report [open $build/reports/$eco_result.rpt w]
puts $report "router markers  [expr {[llength $markers] / 4}]"
puts $report "nets rerouted   [dict size $touched]"
report_stage $report
close $report
