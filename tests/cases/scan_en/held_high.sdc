# Bad input for the scan enable timing check: the shift mode with scan_en held high
source [file join [file dirname [info script]] .. .. .. constraints shift.sdc]
set_case_analysis 1 [get_ports scan_en]
