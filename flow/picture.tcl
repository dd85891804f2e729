# ============================================================================
#  picture.tcl   Layout pictures of a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set stem   [file rootname $::env(PICTURE_PNG)]
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels 1400
if {[info exists ::env(PICTURE_PIXELS)]} {
    set pixels $::env(PICTURE_PIXELS)
}
set resolution [expr {$height / double($pixels)}]

# An ECO gets a close picture of each area that it changed, with its new
# cells (named eco_*) highlighted. Selection needs the GUI, so the picture
# is drawn by openroad -gui with an offscreen display.
if {[info exists ::env(PICTURE_AREAS)]} {
    select -type Inst -name eco_* -highlight 0
    set index 0
    foreach area $::env(PICTURE_AREAS) {
        save_image -area $area -resolution 0.064 \
            -display_option {Nets/Power false} -display_option {Nets/Ground false} \
            -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
            ${stem}_$index.png
        incr index
    }
    exit
}

# A routed layout gets three small pictures: macros and the clock wires,
# the placement density, and the congestion estimated from the cells' pins
if {[info exists ::env(PICTURE_PIXELS)]} {
    save_image -resolution $resolution \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} $::env(PICTURE_PNG)
    save_image -resolution $resolution \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option [list "Heat Maps/Placement Density" true] ${stem}_density.png
    save_image -resolution $resolution \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] ${stem}_rudy.png
    exit
}

# Cells, macros and pins without the supply grid
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

# Supply grid
save_image -resolution $resolution ${stem}_grid.png

# Placement density and estimated congestion
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] ${stem}_density.png
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] ${stem}_rudy.png
