# Close-up of the top's column around the reorder slices: PICTURE_DB to PICTURE_FILE
read_db [file normalize $::env(PICTURE_DB)]
set block [ord::get_db_block]
set column_right [[odb::dbDoubleProperty_find $block column_right] getValue]

# cells and macros only, from the aligner's top to the column's north end
save_image -area [list 0 36 [expr {$column_right + 2.0}] 108] -width 400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  [file normalize $::env(PICTURE_FILE)]
