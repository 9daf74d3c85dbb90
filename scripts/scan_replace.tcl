# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan(enable)] getNet]
if {$enable_net eq "NULL"} {
  error "scan: port $scan(enable) has no net"
}

# Replace each DFFHQN by the SDFH of its drive and Vt, keeping its name, nets
# and fence group. The SDFH cells have the DFFHQN's pins plus SE and SI, so
# odb's swapMaster refuses them and the instance is made anew. Macros such as
# the SRAMs are sequential too, but have no scan twin and are skipped.
set swapped 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    if {[$master isSequential] && ![string match ICG* $name] && ![string match SDFH* $name]} {
      lappend other "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

if {[llength $other]} {
  error "scan: [llength $other] flip-flops have no scan twin: [lrange $other 0 9]"
}
puts "scan: $swapped flip-flops swapped to SDFH, SE on $scan(enable)"
