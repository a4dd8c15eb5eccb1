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

# FLOORPLAN VIEW
# Wires, supply mesh and cell outlines are hidden. Cells show as placement density in 5 um bins, fill
# and taps left out, the macros as highlights by kind (combining green, APP yellow, row state cyan) and the
# spare cells in a fourth colour.
# The display commands need the viewer, so the drawing runs inside it.
proc draw_floorplan {picture} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement Filler 0
  gui::set_heatmap Placement Taps 0
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  foreach {pattern group expected} {
    g_bank*.u_comb_ram.u_macro 0 8
    g_bank*.u_app_ram.u_macro 1 8
    g_row*.u_row_ram.u_macro 2 8
  } {
    set found [select -type Inst -name $pattern -highlight $group]
    if {$found != $expected} { error "layout picture: $found macros match $pattern, expected $expected" }
  }
  # Spare cells, where the layout has them, in a fourth colour
  set spares [select -type Inst -name spare_* -highlight 3]
  puts "layout picture: $spares spare cells highlighted"
  gui::clear_selections
  gui::fit
  save_image -width 800 $picture
}

file delete -force $picture
gui::show [list draw_floorplan $picture] false
if {![file exists $picture]} { error "layout picture: $picture was not written" }
