# Draws a PNG of a placed or routed DEF for the run records.
source flow/common/platform.tcl

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set extra_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $def_file

set resolution [expr {[info exists ::env(PICTURE_UM_PER_PIXEL)] ? $::env(PICTURE_UM_PER_PIXEL) : 0.1}]
save_image -resolution $resolution $png_file
