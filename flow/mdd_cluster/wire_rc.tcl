# Signal wire estimate of the top
# The top's long nets run on M6 and M7 over the partitions, as the global
# route shows. The platform's average signal layer makes them three times as
# resistive, and repair then strings slew buffers round the partitions.
set_wire_rc -signal -layers {M6 M7}
