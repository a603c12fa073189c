# Layout picture

source flow/settings.tcl
set database $::env(PICTURE_DB)
set picture $::env(PICTURE_PNG)
puts "layout_picture: reading $database"
read_db $database

# Hide the supply straps
# The straps on M5, M6, M8 and M9 would cover the cells and signal wires.
set options {}
foreach layer {M5 M6 M8 M9 V5 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

save_image -width 800 {*}$options $picture
puts "layout_picture: wrote $picture"
