# Placement picture

set database build/flow/detail_place.odb
set picture runs/placement.png
puts "drawing $database into $picture"
read_db $database

# Hide the supply nets so that the cells show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture written"
