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

# The dense M8 and M9 straps of the cluster hide everything below them, so
# a picture can leave the supply nets out.
set display_options {}
if {[info exists ::env(PICTURE_NO_SUPPLY)]} {
  lappend display_options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

set resolution [expr {[info exists ::env(PICTURE_UM_PER_PIXEL)] ? $::env(PICTURE_UM_PER_PIXEL) : 0.1}]
save_image -resolution $resolution {*}$display_options $png_file
