# usage: ODB=<database> IMAGE=<file.jpg> openroad -exit -no_init scripts/layout_picture.tcl
read_db $::env(ODB)
save_image -width 800 $::env(IMAGE)
