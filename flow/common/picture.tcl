# ------------------------------------------------------------------
# picture.tcl    Small picture of a placed level
# ------------------------------------------------------------------

source $::env(FLOW_PLATFORM)/platform.tcl

read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
foreach lef [concat $platform(sram_lefs) $::env(FLOW_BLOCK_LEF)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Macros, pins and a map of the cell density: single cells are below
# a pixel at this size, and the grid would cover them.
save_image -width $::env(FLOW_PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_PICTURE)
