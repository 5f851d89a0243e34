# Abstract of the placed partition for the top
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/transpose_partition.lef
