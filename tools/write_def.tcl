# Writes a saved layout database as DEF: DATABASE=... DEF=... laypnr -exit tools/write_def.tcl
read_db $::env(DATABASE)
write_def $::env(DEF)
