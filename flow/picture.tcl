# Picture of a routed layout, read from its DEF

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill, the supply straps and the lowest layers would hide the cells and the routes.
set options {}
foreach control {{Instances/Physical/Fill cell} Nets/Power Nets/Ground Layers/M1 Layers/V0 Layers/V1} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE_OUT)
