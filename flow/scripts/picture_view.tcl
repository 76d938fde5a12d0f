# View settings of the layout picture: the routed database with its cells, macros and signal wires

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 500.0}] $::env(PICTURE_PNG)
