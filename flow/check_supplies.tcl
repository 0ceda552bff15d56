source flow/$::env(DESIGN)/setup.tcl
read_db $::env(ODB)
check_supplies [expr {[info exists ::env(PLACEMENT)] ? $::env(PLACEMENT) : "legal"}]
puts "supplies connected"
