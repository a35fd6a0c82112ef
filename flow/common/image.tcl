read_db $::env(IMAGE_DB)

# The cell rails and the TopMetal1 and TopMetal2 straps would hide the cells, so they are left out.
# A routed picture keeps the signal layers and leaves out the fill.
set options [list -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false}]
if {[info exists ::env(IMAGE_ROUTES)]} {
  lappend options -display_option [list {Instances/Physical/Fill cell} false]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.0}]
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
