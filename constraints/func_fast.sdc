# Functional mode constraints of the 1.2 GHz grade (ps, fF)

# Hold scan_en low because functional traffic never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# Read the timing that the flow repairs against
source [file join [file dirname [info script]] scd_fast.sdc]
