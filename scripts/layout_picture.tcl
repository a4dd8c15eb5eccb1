set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(LAYOUT_DEF)
set picture $::env(LAYOUT_PICTURE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout_def

# Macros and signal wires, without the supply mesh, which would cover them.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
