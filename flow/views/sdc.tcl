# Hand-off SDC of one level and mode, written as plain SDC from the routed database
source flow/common/platform.tcl

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
read_db $::env(BUILD_DIR)/6_final.odb

# slow and fast corners with the extracted parasitics
# The reference pin of every port delay is the register nearest the mean
# clock arrival over both corners.
set extra_libs {}
if {$level eq "transpose_buffer"} {
  foreach corner {SS FF} {
    dict set extra_libs $corner [list $::env(PARTITION_DIR)/transpose_partition_$corner.lib]
  }
}
read_kit_corners {SS FF} $extra_libs
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

file mkdir [file dirname $::env(VIEW_OUT)]
write_sdc -no_timestamp -digits 2 $::env(VIEW_OUT)
puts "views: $level $mode SDC written to $::env(VIEW_OUT)"
