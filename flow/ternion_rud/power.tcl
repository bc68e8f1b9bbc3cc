# SUPPLIES
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5 straps feed the top's own cells, M6 straps run in the spine and
# channels, and M7 straps cross the whole die on the shared pitch as the supply pins.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
# Sign-off's drop analysis puts each partition's worst point at the middle of its supply pins, about
# 5 um from the nearest strap of the shared pitch, where VSS read 2.08% against the top's 2.0% share
# (run 011). A pair of straps over each partition's middle feeds its M6 pins there.
set middle_strap [expr {$edge_channel_x + $partition_width / 2 - (0.544 + 0.096) / 2 - $core_left}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $partition_pitch -offset $middle_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 spacing needs cuts further apart than pdngen's default array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITION GRID
# Each partition's M6 supply pins are joined where the M7 straps cross them.
define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
