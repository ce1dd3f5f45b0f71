# Layout picture of a stage, drawn from its DEF

source [file join [file dirname [info script]] config.tcl]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set folder $::env(FLOW_DIR)/$stage

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $folder/dismon.def

# supply straps hidden, so that the cells show
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $folder/dismon.png
