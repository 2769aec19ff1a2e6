# picture of a database without the supply nets, so that cells and signal routing show; with
# HEAT_MAP set (a heat map of the viewer, such as Placement Density) that map is drawn over it
read_db $::env(ODB)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(HEAT_MAP)] && $::env(HEAT_MAP) ne ""} {
  lappend options -display_option [list "Heat Maps/$::env(HEAT_MAP)" true]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
