# SUPPLIES
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1, doubled on M2 as the kit's cells expect, M5 straps across the rows, and M6 straps
# on the shared pitch, which are the partition's supply pins.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM's supply pins are M4 bars, which the M5 straps above them pick up.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_keepout $sram_keepout $sram_keepout $sram_keepout]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
