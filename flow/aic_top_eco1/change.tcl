# Saturated-value count ECO

set ::clock_tree_built 1
set start $::env(START)
set input $start.odb
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/backend.tcl
package require json
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set report_lines {}

# Print a line and keep it for the stage's report
proc note {line} {
  global report_lines
  puts "change: $line"
  lappend report_lines $line
}

# Return a name as the database spells it, with its brackets escaped
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Return the net on an instance pin given as INSTANCE/PIN, as the database
# spells it
proc pin_net {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "change: no pin $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "change: pin $name is not connected"
  }
  return $net
}

# Return a register's flip-flop pin, given the register's name as the RTL
# spells it and the pin
# Synthesis appends the kind of flip-flop that it mapped ($_DFF_P_ or
# $_SDFF_PN0_ with the reset folded into D).
proc register_pin {register pin} {
  global registers
  if {![info exists registers]} {
    set registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers $base $inst
      }
    }
  }
  set base [db_name $register]
  if {![dict exists $registers $base]} {
    error "change: no flip-flop of register $register"
  }
  return [[dict get $registers $base] getName]/$pin
}

# Return the centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the pins of a net as a sorted list of names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Time the start on its extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $start.spef
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
note [format "start %s, setup %.1f ps, hold %.1f ps" $input $setup_before $hold_before]

# Note every cell's place and master and every net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# Route globally, so that repair estimates the nets it changes on their routes
global_route
global_route -start_incremental
remove_fillers

# Find the nets that the patch reads
# The reset of each unit is the branch of the core reset's buffer tree that
# reaches the unit with the fewest loads, since extra loads on a crowded
# branch pushed its slew over the limit.
proc reset_branch {unit} {
  set block [ord::get_db_block]
  set nets [list [$block findNet core_rst_n]]
  set best ""
  set fewest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set count 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match $unit/* [$inst getName]]} {
        incr count
      }
    }
    if {$count && ($best eq "" || $loads < $fewest)} {
      set best $net
      set fewest $loads
    }
  }
  if {$best eq ""} {
    error "change: no branch of core_rst_n reaches $unit"
  }
  return $best
}

set binding [dict create]
dict set binding clk_branch [pin_net $change(clock_branch_pin)]
dict set binding clk_free [pin_net [register_pin u_output_stage/valid_2 CLK]]
dict set binding scan_en [pin_net [regsub {/CLK$} $change(clock_branch_pin) /SE]]
dict set binding output_rst_n [reset_branch u_output_stage]
dict set binding valid_2_n [pin_net [register_pin u_output_stage/valid_2 QN]]
dict set binding upper_2_n [pin_net [register_pin u_output_stage/upper_2 QN]]
dict set binding guard_2_n [pin_net [register_pin u_output_stage/guard_2 QN]]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set binding kept_2_n\[$bit\] [pin_net [register_pin u_output_stage/kept_2\[$bit\] QN]]
}
dict set binding core_rst_n [reset_branch u_reg_core]
dict set binding start_n [pin_net [register_pin u_reg_core/start QN]]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set binding request_addr_n\[$bit\] [pin_net [register_pin u_reg_core/request_addr\[$bit\] QN]]
}
for {set bit 0} {$bit < 26} {incr bit} {
  dict set binding read_old\[$bit\] [pin_net [register_pin u_reg_core/read_hold\[$bit\] D]]
}
dict set binding error_old [pin_net [register_pin {u_reg_core/error[5]} D]]
dict set binding error_n [pin_net [register_pin {u_reg_core/error[5]} QN]]
dict for {port net} $binding {
  note "reads $port from [$net getName]"
}

# Registers whose D pin moves to the patch's output
set moved_inputs [dict create error_next [register_pin {u_reg_core/error[5]} D]]
for {set bit 0} {$bit < 26} {incr bit} {
  dict set moved_inputs read_next\[$bit\] [register_pin u_reg_core/read_hold\[$bit\] D]
}

# Read the patch
set file [open $build/patch.json]
set patch [dict get [json::json2dict [read $file]] modules aic_top_eco1_patch]
close $file

# Name each port bit of the patch
# Synthesis splits the buses into ports of one bit.
set bit_names [dict create]
set port_bits [dict create]
dict for {port attributes} [dict get $patch ports] {
  set bits [dict get $attributes bits]
  if {[llength $bits] != 1} {
    error "change: patch port $port has [llength $bits] bits"
  }
  dict set bit_names [lindex $bits 0] $port
  dict set port_bits $port [lindex $bits 0]
}

# Take the reference netlist's register names, so that the new flip-flops
# are named as the patched RTL's synthesis names them
set file [open $build/synth.v]
set reference [read $file]
close $file
proc register_name {unit base} {
  global reference
  set pattern [string map {[ \\[ ] \\] $ \\$} $base]
  if {![regexp -line "^\\s*\\S+\\s+\\\\($pattern\\\$_\\S+)\\s" $reference -> name]} {
    error "change: the reference netlist has no register $base"
  }
  return [db_name $unit/$name]
}

# Name the patch's other nets after its signals
set net_names [dict create]
dict for {name attributes} [dict get $patch netnames] {
  if {[dict get $attributes hide_name]} {
    continue
  }
  set bits [dict get $attributes bits]
  set index 0
  foreach bit $bits {
    if {![dict exists $net_names $bit] && ![dict exists $bit_names $bit]} {
      dict set net_names $bit [expr {[llength $bits] > 1 ? "$name\[$index\]" : $name}]
    }
    incr index
  }
}

# Name the gated clock as the tree stage names the nets of every gate
dict for {name cell} [dict get $patch cells] {
  if {[string match ICG* [dict get $cell type]]} {
    dict set net_names [lindex [dict get $cell connections GCLK] 0] u_saturated_gate.gated_clk
  }
}

# Find which unit each patch cell belongs to
# Cells before the strobe's flip-flop belong to the output stage and the rest
# to the register core.
set cells [dict get $patch cells]
set drivers [dict create]
dict for {name cell} $cells {
  dict for {pin bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $pin] eq "output"} {
      dict set drivers [lindex $bits 0] $name
    }
  }
}
set strobe ""
dict for {name cell} $cells {
  if {[string match DFF* [dict get $cell type]] && [string match {*saturated$*} $name] && ![string match *count* $name]} {
    set strobe $name
  }
}
if {$strobe eq ""} {
  error "change: the patch has no strobe flip-flop"
}
set unit_of [dict create $strobe u_output_stage]
set bits [dict get $cells $strobe connections D]
while {[llength $bits]} {
  set bit [lindex $bits 0]
  set bits [lrange $bits 1 end]
  if {![dict exists $drivers $bit]} {
    continue
  }
  set name [dict get $drivers $bit]
  if {[dict exists $unit_of $name]} {
    continue
  }
  dict set unit_of $name u_output_stage
  dict for {pin pin_bits} [dict get $cells $name connections] {
    if {[dict get $cells $name port_directions $pin] eq "input"} {
      lappend bits {*}$pin_bits
    }
  }
}

# Create the patch's cells and nets
set flip_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set new_insts {}
set new_flops {}
set gate ""
set nets [dict create]
set index 0
dict for {name cell} $cells {
  set type [dict get $cell type]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "u_reg_core"}]
  if {[string match DFFHQN* $type]} {
    regexp {^\\?([^$]+)\$} $name -> base
    set inst [odb::dbInst_create $block $flip_flop [register_name $unit $base]]
    lappend new_flops $inst
  } elseif {[string match ICG* $type]} {
    set inst [odb::dbInst_create $block [$db findMaster $type] [db_name $unit/u_saturated_gate.u_icg]]
    set gate $inst
  } else {
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
      error "change: no cell $type"
    }
    set inst [odb::dbInst_create $block $master [db_name $unit/change_$index]]
    incr index
  }
  lappend new_insts $inst
  dict for {pin pin_bits} [dict get $cell connections] {
    set bit [lindex $pin_bits 0]
    if {$bit in {0 1 x z}} {
      error "change: patch cell $name has the constant $bit on $pin"
    }
    if {[dict exists $bit_names $bit] && [dict exists $binding [dict get $bit_names $bit]]} {
      set net [dict get $binding [dict get $bit_names $bit]]
    } elseif {[dict exists $nets $bit]} {
      set net [dict get $nets $bit]
    } else {
      if {[dict exists $net_names $bit]} {
        set net_name [dict get $net_names $bit]
        if {![string match u_saturated_gate.* $net_name]} {
          set net_name change_$net_name
        }
      } else {
        set net_name change_net_$bit
      }
      set net [odb::dbNet_create $block [db_name $unit/$net_name]]
      dict set nets $bit $net
    }
    [$inst findITerm $pin] connect $net
  }
}
if {$gate eq ""} {
  error "change: the patch has no clock gate"
}
note "[llength $new_insts] patch cells created, [llength $new_flops] of them flip-flops"

# Move the register inputs to the patch's outputs
dict for {port pin} $moved_inputs {
  set bit [dict get $port_bits $port]
  if {![dict exists $nets $bit]} {
    error "change: patch output $port is not driven by a cell"
  }
  set iterm [$block findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $nets $bit]
}

# Give each new cell a first place at the mean of the pins it connects to
# Cells that reach only other new cells take the mean of those, in a few rounds.
set region [[[[$block findITerm [register_pin u_reg_core/start D]] getInst] getGroup] getRegion]
set group [lindex [$region getGroups] 0]
set fence [lindex [$region getBoundaries] 0]
set places [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] x y
        } elseif {[lsearch -exact $new_insts $other_inst] < 0} {
          lassign [inst_centre $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Spread the new cells over the band's free space
# Seeded at the mean of their pins, the new cells crowded within about 11 um
# of the register core's read data flip-flops, where the band already stood
# at 60 to 100%, and the detailed router stalled at about 270 violations.
# Each cell takes the nearest bin whose cells, the new ones and their padding
# included, stay within the utilization given.
proc spread {insts} {
  global block fence change places
  set bin [ord::microns_to_dbu $change(spread_bin)]
  set site [[lindex [$block getRows] 0] getSpacing]
  set x0 [$fence xMin]
  set y0 [$fence yMin]
  set columns [expr {int(ceil(double([$fence xMax] - $x0) / $bin))}]
  set rows [expr {int(ceil(double([$fence yMax] - $y0) / $bin))}]
  array set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced] || [lsearch -exact $insts $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]
    if {$x < 0 || $y < 0 || $x >= $columns * $bin || $y >= $rows * $bin} {
      continue
    }
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    set filled [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set used($key) [expr {$filled + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set capacity [expr {$change(spread_utilization) * double($bin) * $bin}]
  foreach inst $insts {
    lassign [dict get $places [$inst getName]] x y
    set x [expr {[ord::microns_to_dbu $x] - $x0}]
    set y [expr {[ord::microns_to_dbu $y] - $y0}]
    set area [expr {double([[$inst getMaster] getWidth] + 2 * $change(padding) * $site) * [[$inst getMaster] getHeight]}]
    set best ""
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set filled [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
        if {$filled + $area > $capacity} {
          continue
        }
        set distance [expr {abs(($column + 0.5) * $bin - $x) + abs(($row + 0.5) * $bin - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $column $row]
        }
      }
    }
    if {$best eq ""} {
      error "change: no bin of the band has room for [$inst getName]"
    }
    lassign $best distance column row
    set filled [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
    set used($column,$row) [expr {$filled + $area}]
    dict set places [$inst getName] [list [ord::dbu_to_microns [expr {$x0 + int(($column + 0.5) * $bin)}]] \
      [ord::dbu_to_microns [expr {$y0 + int(($row + 0.5) * $bin)}]]]
  }
}

# Place the new cells inside the east band, padded, with the start locked
proc place_new {insts} {
  global block group fence change places
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
    } else {
      lassign [dict get $places [$inst getName]] x y
      set x [expr {[ord::microns_to_dbu $x] - $width / 2}]
      set y [expr {[ord::microns_to_dbu $y] - $height / 2}]
    }
    set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - $width)}]
    set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - $height)}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    dpl::set_padding_inst $inst $change(padding) $change(padding)
  }
  detailed_placement
  foreach inst $insts {
    dpl::set_padding_inst $inst 0 0
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "change: no place for [$inst getName], which reaches no placed cell"
  }
}
spread $new_insts
place_new $new_insts

# Halve a set of loads across its longer side until every group stays
# within the count, capacitance and span given, as the tree stage does
proc split_loads {loads count capacitance span} {
  set xs {}
  set ys {}
  set total 0.0
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
    set total [expr {$total + [lindex $load 3]}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $count && $total <= $capacitance && $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count $capacitance $span] \
    [split_loads [lrange $sorted $half end] $count $capacitance $span]]
}

# Build the count's clock gate as the tree stage builds every gate
# The gate hangs on the branch net of the register core's gates, and its
# flip-flops on leaf buffers of at most 16 sinks and 12 fF.
$gate swapMaster [$db findMaster [lindex $cts(gate_cells) 1]]
set gated [[$gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$gated getITerms] {
  if {![$iterm isOutputSignal]} {
    set capacitance [get_property [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    lappend loads [list [$iterm getName] {*}[inst_centre [$iterm getInst]] $capacitance]
  }
}
set leaves {}
set gated_name [regsub -all {[^A-Za-z0-9]+} [$gated getName] _]
foreach group_loads [split_loads $loads $cts(leaf_sinks) $cts(leaf_capacitance) $cts(leaf_span)] {
  set pins {}
  set x 0.0
  set y 0.0
  foreach load $group_loads {
    lappend pins [get_pins [lindex $load 0]]
    set x [expr {$x + [lindex $load 1] / [llength $group_loads]}]
    set y [expr {$y + [lindex $load 2] / [llength $group_loads]}]
  }
  set index [llength $leaves]
  insert_buffer -net [$gated getName] -load_pins $pins -buffer_cell $cts(leaf_buffer) -location [list $x $y] \
    -buffer_name clk_tree_leaf_${gated_name}_$index -net_name clk_tree_leaf_${gated_name}_net_$index
  set leaf [[[$block findITerm [lindex $group_loads 0 0]] getNet] getITerms]
  foreach iterm $leaf {
    if {[$iterm isOutputSignal]} {
      lappend leaves [$iterm getInst]
    }
  }
}
$gated setSigType CLOCK
foreach leaf $leaves {
  [[$leaf findITerm Y] getNet] setSigType CLOCK
}
lappend new_insts {*}$leaves
place_new $leaves
note "clock gate [$gate getName] ([[$gate getMaster] getName]) on [[[$gate findITerm CLK] getNet] getName], [llength $leaves] leaf buffers"

# Stitch the new flip-flops into the chain nearest each of them
# Each goes where it adds the least wire between its neighbours, and takes the
# enable net of the flip-flop after it.
set chains {}
set file [open $::env(START_CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> in out clock count]} {
    lappend chains [list $in $out $clock {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 3 [list {*}[lindex $chains end 3] [string trim $line]]
  }
}
close $file
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc chain_point {chain position} {
  global block
  lassign $chain in out clock order
  if {$position >= 0 && $position < [llength $order]} {
    return [inst_centre [$block findInst [lindex $order $position]]]
  }
  set box [[lindex [[$block findBTerm [expr {$position < 0 ? $in : $out}]] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set stitched 0
foreach flop [lsort -command {apply {{a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : $ax > $bx ? 1 : 0)}
}}} $new_flops] {
  set here [inst_centre $flop]
  set best ""
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    set chain [lindex $chains $chain_index]
    if {[lindex $chain 2] ne "clk"} {
      continue
    }
    set order [lindex $chain 3]
    for {set position 0} {$position <= [llength $order]} {incr position} {
      set before [chain_point $chain [expr {$position - 1}]]
      set after [chain_point $chain $position]
      set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain_index $position]
      }
    }
  }
  lassign $best cost chain_index position
  set chain [lindex $chains $chain_index]
  set order [lindex $chain 3]
  if {$position < [llength $order]} {
    set next [[$block findInst [lindex $order $position]] findITerm SI]
    set enable [[[$block findInst [lindex $order $position]] findITerm SE] getNet]
  } else {
    set next [[$block findInst [string map {[ _ ] {}} [lindex $chain 1]]_buffer] findITerm A]
    set enable [[[$block findInst [lindex $order end]] findITerm SE] getNet]
  }
  set previous [$next getNet]
  $next disconnect
  [$flop findITerm SI] connect $previous
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect $enable
  lset chains $chain_index 3 [linsert $order $position [$flop getName]]
  incr stitched
}
set file [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain in out clock order
  puts $file "chain $in $out $clock [llength $order]"
  foreach name $order {
    puts $file "  $name"
  }
  note [format "chain %-12s %5d flip-flops" $in [llength $order]]
}
close $file
note "$stitched flip-flops stitched"

# Return the cells that the start does not have
proc new_cells {} {
  global block before_cells
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Return {pin slack} of the hold ends below a margin on the paths through the
# new cells or into them
proc new_hold_ends {margin} {
  set cells {}
  foreach inst [new_cells] {
    lappend cells {*}[get_cells [$inst getName]]
  }
  set ends [dict create]
  foreach {option direction} {-through output -to input} {
    foreach path [find_timing_paths -path_delay min $option [get_pins -of_objects $cells -filter "direction == $direction"] \
        -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  return $ends
}

# Return {pin slew} of the pins over the slew limit on nets that the start
# does not have
proc new_slew_misses {} {
  global block before_nets
  set limit [sta::max_slew_check_limit]
  set misses {}
  foreach net [$block getNets] {
    if {[dict exists $before_nets [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $limit} {
        lappend misses [$iterm getName] $slew
      }
    }
  }
  return $misses
}

# Repair on estimated wires
# Repair judged the new nets by wire-load models at first, and after routing
# 24 new pins read up to 137 ps of slew and one scan path -5.3 ps of hold.
# The new nets are estimated from their placement instead.
set changed_nets [dict create]
set routed_nets $before_nets
estimate_parasitics -placement

# Keep the start as it is during repair
# Only the new cells and the new nets may be sized or buffered. The
# resizer stops when it would buffer a start net whose loads include a
# held cell.
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $before_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Repair the new paths at both corners
set_dont_use $eco(slew_dont_use)
repair_design -slew_margin $change(slew_margin) -cap_margin $change(slew_margin)
unset_dont_use $eco(slew_dont_use)
set_dont_use $design(dont_use)
repair_timing -setup -setup_margin $change(setup_margin)

# Repair hold on the new paths by delay buffers ahead of their ends
# The resizer inserts no buffer ahead of a start cell's pin while the cell
# is held, and a new flip-flop stitched ahead of a start flip-flop's scan
# input is such a path. Each buffer goes on the net at the end, next to the
# pin.
set hold_buffers 0
set margin $change(hold_margin)
for {set pass 1} {$pass <= $change(hold_rounds)} {incr pass} {
  set ends [new_hold_ends $margin]
  if {![dict size $ends]} {
    break
  }
  dict for {end slack} $ends {
    set iterm [$block findITerm $end]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [db_name $end]]
    }
    if {$iterm eq "NULL"} {
      error "change: hold miss of [format %.1f $slack] ps at $end, which is not a cell pin"
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [$net getName] -load_pins [get_pins $end] -buffer_cell $change(hold_buffer) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name change_hold -net_name change_hold_net
    if {[dict exists $before_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr hold_buffers
  }
  note "hold pass $pass, [dict size $ends] ends under [format %.1f $margin] ps, worst [format %.1f [tcl::mathfunc::min {*}[dict values $ends]]] ps"
}
note [format "%d hold buffers, worst hold %.1f ps" $hold_buffers [worst_slack -min]]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize the new cells again, since repair sized some and added others,
# and check that no start cell changed
set new_insts [new_cells]
place_new $new_insts

# Move the new cells to nearby places where the wires that the change keeps
# leave their pins free, and legalize them there
source flow/aic_top_eco1/access.tcl
set kept_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && [dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [net_pins $net]} {
    lappend kept_nets $net
  }
}
access_search $new_insts $kept_nets
place_new $new_insts
set moved 0
set resized 0
dict for {name start_place} $before_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match *FILLER* [lindex $start_place 2]] && ![string match DECAP* [lindex $start_place 2]]} {
      error "change: start cell $name was removed"
    }
    continue
  }
  if {[lrange $start_place 0 1] ne [$inst getLocation]} {
    incr moved
  }
  if {[lindex $start_place 2] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
if {$moved || $resized} {
  error "change: $moved start cells moved and $resized resized"
}
note "[llength $new_insts] cells added, no start cell moved, resized or removed"
check_placement -verbose

# Route again every net whose pins changed
set routed_now [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set routed_now $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
note "[dict size $routed_now] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_change_congestion.rpt
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# Route, again where the router loses a pin's access
# As in the ECO rounds of the top, the detailed router can stop with
# DRT-1231 on a pin of an untouched cell, whose nets then lose their wires
# too.
set attempts 3
file delete -force $build/reports/5_change_drc.rpt
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/5_change_drc.rpt -verbose 1} message]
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
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set routed_now [$net getName] $net
      }
    }
    note "DRT-1231 on $pin, its cell's nets to route again"
  }
}
if {![design_is_routed]} {
  error "change: some nets are not routed"
}
dict for {name net} $routed_now {
  dict set changed_nets $name $net
}

# Stop on any marker that the router left
set markers {}
if {[file exists $build/reports/5_change_drc.rpt]} {
  set file [open $build/reports/5_change_drc.rpt]
  set text [read $file]
  close $file
  set markers [regexp -all -inline -line {^violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)$} $text]
  if {[llength $markers] / 4 != [regexp -all -line {^violation type} $text]} {
    error "change: some markers of $build/reports/5_change_drc.rpt could not be read"
  }
}
if {[llength $markers]} {
  write_db $build/5_change.failed.odb
  foreach {line type sources box} [lrange $markers 0 39] {
    puts "change: marker $type, $sources, $box"
  }
  error "change: the router left [expr {[llength $markers] / 4}] markers, see $build/reports/5_change_drc.rpt and $build/5_change.failed.odb"
}

# Write the database before extraction, which drops the router's patches
set file [open $build/change_cells.txt w]
foreach inst [new_cells] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
write_db $build/5_change.odb

# Time the new paths on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $build/5_change.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_change.spef
}
set hold_ends [new_hold_ends $change(routed_hold_margin)]
set slew_misses [new_slew_misses]
note [format "routed, setup %.1f ps, hold %.1f ps, %d new hold ends under %.1f ps, %d new pins over the slew limit" \
  [worst_slack -max] [worst_slack -min] [dict size $hold_ends] $change(routed_hold_margin) [expr {[llength $slew_misses] / 2}]]
if {[dict size $hold_ends] || [llength $slew_misses] || [worst_slack -max] < 0} {
  file rename -force $build/5_change.odb $build/5_change.failed.odb
  error [format "change: %d hold ends and %d pins of the new paths miss on the extracted wires, setup %.1f ps" \
    [dict size $hold_ends] [expr {[llength $slew_misses] / 2}] [worst_slack -max]]
}

# Report
note [format "after, setup %.1f ps (%.1f before), hold %.1f ps (%.1f before)" [worst_slack -max] $setup_before \
  [worst_slack -min] $hold_before]
set new_pins {}
foreach inst $new_insts {
  lappend new_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
set report [open $build/reports/5_change.rpt w]
foreach line $report_lines {
  puts $report $line
}
puts $report "router markers  0"
puts $report "nets rerouted   [dict size $changed_nets]"
foreach side {max min} {
  puts $report "worst $side paths through the change"
  report_path_lines $report [find_timing_paths -path_delay $side -through $new_pins -group_path_count 5 -unique_paths_to_endpoint]
}
report_stage $report
close $report
