set design $::env(DESIGN)
set build $::env(BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
set slice [expr {[info exists ::env(SLICE)] && $::env(SLICE) ne "" ? $::env(SLICE) : "build/cfe_slice"}]
if {$design eq "cfe_top"} {
  read_lef $slice/views/cfe_slice.lef
}
read_def $build/$stage.def

# the supply straps would hide the cells; routed levels are drawn coarser, to keep the picture small
if {$stage eq "place"} {
  set resolution [expr {$design eq "cfe_top" ? 0.25 : 0.08}]
} else {
  set resolution [expr {$design eq "cfe_top" ? 1.2 : 0.4}]
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage.png
