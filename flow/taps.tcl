# Tap and end cap cells

source flow/load.tcl
load_layout $::env(INPUT_DB)

# cut the rows around the macro keep-outs and tap every row piece at both ends
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

save_layout $::env(OUTPUT_DB)
