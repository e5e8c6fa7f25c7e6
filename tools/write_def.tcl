# Writes a saved layout database as DEF: laypnr write_def.tcl DATABASE DEF
read_db [lindex $argv 0]
write_def [lindex $argv 1]
