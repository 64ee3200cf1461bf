# cmt power grid: rails and straps for the top's own cells, M7 straps onto
# the slices' M6 pins, and an M8/M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core
# Bumps of 16 um sit on a 50 um pitch for each rail, VDD at x = 17.5 + 50i
# and VSS 25 um east of it, in rows at y = 15 + 50j. An M9 strap runs under
# every column of bumps, from edge to edge, and M8 crosses it every 25 um.
# The offsets are the first strap's centre line.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 15.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 17.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Their supply pins are their M6 straps, which the core's M7 straps cross.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells cmt_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
