# Layout pictures

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Hide the supply straps and signal wires, which would cover the cells at this scale.
set display {}
foreach option {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock"} {
  lappend display -display_option [list $option false]
}
save_image -width 1600 {*}$display $::env(IMAGE)

# Show the placement density in the small copy, since cells are not drawn at that size.
save_image -width 400 {*}$display -display_option {"Heat Maps/Placement Density" true} $::env(SMALL_IMAGE)
