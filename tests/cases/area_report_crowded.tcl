# Area report fault: crowded logic band

# Cut the west fence of a top database copy to half its height, which puts its
# cells at about twice the allowed utilization.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set region [$block findRegion west_logic]
if {$region eq "NULL"} {
  error "area_report_crowded: no west_logic fence in $::env(SOURCE)"
}
set box [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $region $x0 $y0 $x1 [expr {$y0 + ($y1 - $y0) / 2}]

file mkdir [file dirname $::env(TARGET)]
write_db $::env(TARGET)
puts "area_report_crowded: west_logic cut to [ord::dbu_to_microns [expr {($y1 - $y0) / 2}]] um high in $::env(TARGET)"
