# Worker power grid

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 1.0

# Centre each M6 strap on a track that the top keeps, so a strap takes one of the top's tracks and four of the
# worker's own. VDD and VSS alternate at half the pitch.
set free_track_first [expr {$top_track_offset + $top_track_free * $top_track_pitch}]
set free_track_step [expr {$top_track_pitch * $top_track_period}]
set m6_first_centre [expr {$free_track_first + 4 * $free_track_step}]
set m6_offset [expr {$m6_first_centre - $core_lly}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Staging memories: their M4 rails join M5 straps over the macro, which reach the core grid's M6 straps
# The straps stand twice as dense as in the core, since each memory draws its current from a small area.
define_pdn_grid -macro -cells $macro_master -name staging -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid staging -layer M5 -width $m5_strap_width -pitch $memory_strap_pitch -offset 0.5
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
