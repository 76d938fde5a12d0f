# View settings of the layout picture: cells and macros, no nets

gui::fit
gui::set_display_controls "Nets/*" visible false
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 500.0}] $::env(PICTURE_PNG)
