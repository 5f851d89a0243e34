# Layout picture of a database: PICTURE_DB to PICTURE_FILE
read_db [file normalize $::env(PICTURE_DB)]
save_image -width 480 [file normalize $::env(PICTURE_FILE)]
