# Layout picture

set database [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "build/flow/detail_place.odb"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/placement.png"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
puts "drawing $database into $picture"
read_db $database

# Hide the supply nets so that the cells and signal wires show
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture written"
