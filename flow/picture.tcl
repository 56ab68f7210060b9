# Layout pictures

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / double($width)}]
set picture $::env(PICTURE_PNG)
set stem [file rootname $picture]

# Draw cells and macros without the grid
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $picture

# Draw the grid
save_image -resolution $resolution $stem\_grid.png

# Draw the estimated routing demand
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $stem\_congestion.png
