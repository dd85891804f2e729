# ============================================================================
#  eco_picture.tcl   Close picture of the metal ECO's region
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Used spares in one colour, the nets routed again in another. Selection
# needs the GUI, so the picture is drawn by openroad -gui offscreen.
foreach name $::env(PICTURE_CELLS) {
    select -type Inst -name $name -highlight 0
}
foreach name $::env(PICTURE_NETS) {
    select -type Net -name $name -highlight 1
}
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $::env(PICTURE_AREA) -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
exit
