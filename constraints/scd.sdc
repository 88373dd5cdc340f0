# Functional timing of the 1.06 GHz grade (ps, fF)

set core_period 943
# Voxel, weight, feature and coordinate ports: 45.1% of the core period in and 40.3% out
set stream_input 425
set stream_output 380
source [file join [file dirname [info script]] timing.sdc]
