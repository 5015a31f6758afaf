# Top layout picture

# Read the views and the placed top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour { R L } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach partition $::env(PARTITIONS) {
  read_lef $::env(VIEW_DIR)/$partition.lef
}
read_def [expr { [info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "3_place.def" }]

# Draw at 0.1 um a pixel, without the supply nets and the cells' metal
# Cells narrower than a pixel are not drawn, so the picture is drawn large
# and shrunk afterwards. The partitions are drawn as their outlines and pins,
# so the top's own cells in the spine and the channels stand out.
set options [list -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Leave out the wires and fillers to show a routed layout's placement
if { [info exists ::env(PICTURE_PLACEMENT)] } {
  foreach kind { Signal Clock Reset {Tie off} Scan Analog } {
    lappend options -display_option [list "Nets/$kind" false]
  }
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
