# Functional constraints with a port that does not exist

source [file join [file dirname [info script]] .. .. .. constraints func.sdc]
set_false_path -from [get_ports no_such_port]
