# Layout picture of a database, without the supply grid
#
#   PICTURE_ODB=X.odb PICTURE_PNG=X.png openroad -exit -no_init flow/picture.tcl

read_db $::env(PICTURE_ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
