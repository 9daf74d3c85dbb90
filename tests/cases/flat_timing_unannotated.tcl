# Tile parasitics without one net

lassign $argv spef out_dir
if {$out_dir eq ""} {
  puts stderr "usage: tclsh tests/cases/flat_timing_unannotated.tcl TILE_SPEF OUT_DIR"
  exit 2
}
file mkdir $out_dir
set file [open $spef]
set lines [split [read $file] \n]
close $file

# Read the name map
set names {}
set index [lsearch -exact $lines "*NAME_MAP"]
if {$index < 0} {
  puts stderr "flat_timing_unannotated: no *NAME_MAP in $spef"
  exit 1
}
for {incr index} {$index < [llength $lines]} {incr index} {
  set row [lindex $lines $index]
  if {[regexp {^\*(\d+) (\S+)$} $row -> key name]} {
    dict set names $key $name
  } elseif {$row ne ""} {
    break
  }
}

# Pick the first internal net driven by a cell with a plain name
set start -1
for {} {$index < [llength $lines]} {incr index} {
  set row [lindex $lines $index]
  if {[string match {\*D_NET *} $row]} {
    set start $index
    set driver ""
    set port 0
  } elseif {$start >= 0 && [regexp {^\*I \*(\d+):(\S+) O} $row -> key pin]} {
    set name [dict get $names $key]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
      set driver $name/$pin
    }
  } elseif {$start >= 0 && [string match {\*P *} $row]} {
    set port 1
  } elseif {$start >= 0 && $row eq "*END"} {
    if {$driver ne "" && !$port} {
      break
    }
    set start -1
  }
}
if {$start < 0 || $index >= [llength $lines]} {
  puts stderr "flat_timing_unannotated: no internal net with a plainly named driver in $spef"
  exit 1
}

# Write the copy without that net
set file [open $out_dir/aic_tile.spef w]
puts -nonewline $file [join [lreplace $lines $start $index] \n]
close $file
set file [open $out_dir/dropped.txt w]
puts $file $driver
close $file
puts "flat_timing_unannotated: dropped [lindex $lines $start], driven by $driver"
