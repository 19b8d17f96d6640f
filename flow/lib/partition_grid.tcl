# Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $m5_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 {*}[dict_args $m6_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 rails, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
