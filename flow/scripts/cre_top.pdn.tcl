# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps as in the slice, M7 over the slices, and M8 and M9
# for power alone with the block pins on M9.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $pdn_feed_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $pdn_feed_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing of
# the rule deck, so their cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The rows stop one macro halo from each macro, and the straps stop one row closer
# (pdn_grid_halo), so that they cross the rail of the last row beside the macro. Cut at the same
# halo as the rows, that rail met no strap under and over the slices and was fed along M1 and M2
# alone (VSS 12.3% there at sign-off of an earlier layout).
set grid_halo $macro_halo
if {[info exists pdn_grid_halo]} {
  set grid_halo $pdn_grid_halo
}

# Slices bring their grid up to M6 pins, met by the M7 straps.
define_pdn_grid -name slices -voltage_domains Core -macro -cells cre_slice \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# The SRAMs' supply pins run across them on M4 and meet the M5 straps.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_names \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
