# Clock tree slew of the partition alone, with its own SDC, one mode at one
# corner: the hardened block as its own constraints drive it
set ::env(CHECK_LEVEL) transpose_partition
source checks/timing/clock_tree.tcl
