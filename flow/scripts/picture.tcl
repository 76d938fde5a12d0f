# Layout picture of a stage's database, for the README

read_db $::env(PICTURE_DB)
gui::show "source $::env(FLOW_SCRIPTS)/picture_view.tcl" false
