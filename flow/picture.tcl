# Halyard-ALF layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the finished layout
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(FLOW_DEF)

# Draw the cells and the signal routing without the supply grid
# Without a window save_image takes one display option a call and keeps it for the next, so the first call
# only hides the power net.
save_image -width $picture_width -display_option {Nets/Power false} $::env(FLOW_PICTURE)
save_image -width $picture_width -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
