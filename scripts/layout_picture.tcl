# Layout picture

# Read the kit views and the layout named by the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Save the picture without the upper grid and the rails, so that cells and macros show
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width 1300 {*}$options $::env(PICTURE_PNG)
exit
