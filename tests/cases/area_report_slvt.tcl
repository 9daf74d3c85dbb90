# Area report fault: SLVT swap

# Swap every second LVT cell of a database copy to its SLVT twin, which has
# the same footprint and pins, so that the SLVT share rises to about half.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr index
  if {$index % 2} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped == 0} {
  error "area_report_slvt: no cell could be swapped"
}

file mkdir [file dirname $::env(TARGET)]
write_db $::env(TARGET)
puts "area_report_slvt: $swapped cells swapped to SLVT in $::env(TARGET)"
