set level $::env(LEVEL)
set results $::env(RESULTS)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
# A DEF of the level (by default the placed one) and a PNG beside it
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
} else {
  set def $results/4_place_detail.def
}
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
} else {
  set image [file rootname $def].png
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
# The grade places SLVT cells too
set lef_flavours {R L}
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  lappend lef_flavours SL
}
foreach flavour $lef_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "rop_slice"} {
  read_lef $platform/lef/fakeregfile_128x64.lef
} else {
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef [file normalize [file join $results .. .. rop_slice views rop_slice.lef]]
}
read_def $def

# PICTURE
# Cells and macros without the supply grid, which would hide them. The image
# is drawn large enough that the cells show, then scaled down and given a
# small palette, which keeps it to about 100 kB.
set width [expr {$level eq "rop_top" ? 2400 : 700}]
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $image
exec convert $image -resize 60% -colors 64 PNG8:$image
