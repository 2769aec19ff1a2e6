# picture of a routed database without the supply nets, so that cells and signal routing show
read_db $::env(ODB)
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
