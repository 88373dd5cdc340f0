# Functional timing of the 1.2 GHz grade (ps, fF)

set core_period 833
# Voxel, weight, feature and coordinate ports keep their share of the core period: 45.1% in
# and 40.3% out. The register interface keeps 1,040 ps each way, because its delay outside
# the block is wire.
set stream_input 376
set stream_output 336
source [file join [file dirname [info script]] timing.sdc]
