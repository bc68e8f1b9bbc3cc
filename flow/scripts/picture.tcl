read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Fill, the M1 and M2 rails and the supply nets hide the cells, and a picture this small shows no
# single wire.
set options {}
foreach control {"Instances/Physical/Fill cell" Layers/M1 Layers/M2 Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
