# Layout picture of a placed database: PICTURE_DB to PICTURE_FILE
read_db [file normalize $::env(PICTURE_DB)]

# cells, macros and pins without the supply grid
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE_FILE)]
