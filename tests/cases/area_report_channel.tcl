# Area report fault: narrow tile channel

# Move tile 4 of a top database copy 6 um west, which narrows its channel to
# tile 5 to about 4 um and widens the one to tile 3 to about 16 um.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set tile [$block findInst {g_tile\[4\].u_tile}]
if {$tile eq "NULL"} {
  error "area_report_channel: no tile 4 in $::env(SOURCE)"
}
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
$tile setPlacementStatus FIRM

file mkdir [file dirname $::env(TARGET)]
write_db $::env(TARGET)
puts "area_report_channel: tile 4 moved from x = [ord::dbu_to_microns $x] um to [ord::dbu_to_microns [lindex [$tile getLocation] 0]] um in $::env(TARGET)"
