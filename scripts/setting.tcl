# Print one flow setting of a level
source flow/asap7.tcl
source [lindex $argv 0]
puts [join [set [lindex $argv 1]] " "]
