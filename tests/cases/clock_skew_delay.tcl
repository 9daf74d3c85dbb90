# Late clock on one tile

lassign $argv netlist spef tile stages out_dir
if {$out_dir eq ""} {
  puts stderr "usage: tclsh tests/cases/clock_skew_delay.tcl NETLIST SPEF TILE STAGES OUT_DIR"
  exit 2
}
file mkdir $out_dir
set instance "\\g_tile\[$tile\].u_tile "

# Find the tile's clock connection
set file [open $netlist]
set text [read $file]
close $file
set start [string first $instance $text]
if {$start < 0} {
  puts stderr "clock_skew_delay: no instance $instance in $netlist"
  exit 1
}
set end [string first ";" $text $start]
set block [string range $text $start $end]
if {![regexp -indices {\.clk\(([^)]*)\)} $block -> net_range]} {
  puts stderr "clock_skew_delay: $instance has no clk connection"
  exit 1
}
set clock_net [string range $block {*}$net_range]
puts "clock_skew_delay: tile $tile clk on net [string trim $clock_net], $stages buffers added"

# Reconnect the pin to the end of the chain
set last "flat_delay_net_[expr {$stages - 1}]"
set block [string replace $block {*}$net_range $last]
set text [string replace $text $start $end $block]

# Add the buffer chain before the end of the top module
# Each new net gets a small lumped entry in the parasitics further down, so
# that the copy is fully annotated and fails only for its late clock.
set chain ""
for {set stage 0} {$stage < $stages} {incr stage} {
  append chain " wire flat_delay_net_$stage;\n"
}
set input $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  append chain " BUFx2_ASAP7_75t_R flat_delay_$stage (.A($input),\n    .Y(flat_delay_net_$stage));\n"
  set input flat_delay_net_$stage
}
set module_end [string last "endmodule" $text]
set text [string replace $text $module_end $module_end "${chain}e"]
set file [open $out_dir/aic_top.v w]
puts -nonewline $file $text
close $file

# Read the units of the parasitics
set file [open $spef]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(FF|PF)\s*$} $text -> c_scale c_unit]
    || ![regexp -line {^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)\s*$} $text -> r_scale r_unit]} {
  puts stderr "clock_skew_delay: no *C_UNIT or *R_UNIT line in $spef"
  exit 1
}
set femtofarad [expr {1.0 / ($c_scale * ($c_unit eq "PF" ? 1000.0 : 1.0))}]
set ohm [expr {1.0 / ($r_scale * ($r_unit eq "KOHM" ? 1000.0 : 1.0))}]

# Name the tile's clock pin as the parasitics do, through the name map if
# the instance is in it
set pin "g_tile\\\[$tile\\\].u_tile:clk"
foreach name [list "g_tile\\\[$tile\\\]\\.u_tile" "g_tile\\\[$tile\\\].u_tile"] {
  set at [string first " $name\n" $text]
  if {$at < 0} {
    continue
  }
  set key [string range $text [expr {[string last "\n" $text $at] + 1}] [expr {$at - 1}]]
  if {[regexp {^\*\d+$} $key]} {
    set pin $key:clk
    break
  }
}

# Put the chain's input where the tile's pin was on the old clock net
# The old net keeps its wires, so that it stays fully annotated.
set connection [string first "\n*I $pin I " $text]
if {$connection < 0} {
  puts "clock_skew_delay: no net of the parasitics reaches $pin, so the old clock net keeps it"
} else {
  set start [string last "\n*D_NET " $text $connection]
  set end [string first "\n*END" $text $connection]
  set block [string range $text $start $end]
  set block [regsub -all "(\[ \n\])[regsub -all {[][*\\.]} $pin {\\&}](\[ \n\])" $block "\\1flat_delay_0:A\\2"]
  set block [regsub {(\n\*I flat_delay_0:A I \*D )\S+} $block {\1BUFx2_ASAP7_75t_R}]
  set text [string replace $text $start $end $block]
  puts "clock_skew_delay: [lindex [split [string trim $block] \n] 0] now ends at flat_delay_0:A"
}

# Give each new net 1 fF and 20 ohm
set cap [expr {1.0 * $femtofarad}]
set res [expr {20.0 * $ohm}]
for {set stage 0} {$stage < $stages} {incr stage} {
  set driver flat_delay_$stage:Y
  if {$stage == $stages - 1} {
    set load $pin
  } else {
    set load flat_delay_[expr {$stage + 1}]:A
  }
  append text "\n*D_NET flat_delay_net_$stage $cap\n*CONN\n*I $driver O\n*I $load I\n"
  append text "*CAP\n1 $load $cap\n*RES\n1 $driver $load $res\n*END\n"
}
set file [open $out_dir/aic_top.spef w]
puts -nonewline $file $text
close $file
puts "clock_skew_delay: wrote $out_dir/aic_top.v and $out_dir/aic_top.spef"
