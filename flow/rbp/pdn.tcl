# Top grid: M1 and M2 rails for the top's own rows, M7 straps over everything down to the
# partitions' M6 pins, and an M8 and M9 mesh for the bumps

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 {*}[dict_args $m7_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}[dict_args $m8_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}[dict_args $m9_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Vias at and above V6 need a wider cut pitch than pdngen's default to meet the cut spacing.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rqs xta} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
