# Layout picture

# Read the views and the placed design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour { R L } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
if { [info exists ::env(PICTURE_DEF)] } {
  read_def $::env(PICTURE_DEF)
} else {
  read_def 3_place.def
}

# Draw about 1000 pixels along the longer side, without rails and cell pins
# Cells narrower than a pixel are not drawn, so the picture is drawn at
# twice the size and halved afterwards. The cells' own metal makes the file
# large and shows nothing of the plan. A routed design is drawn smaller,
# since its wires make the file large too.
set pixels [expr { [info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1000 }]
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr { max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron]) }]
set options [list -display_option {Layers/M1 false} -display_option {Layers/M2 false}]

# Leave out the wires and fillers to show a routed layout's placement
if { [info exists ::env(PICTURE_PLACEMENT)] } {
  foreach kind { Signal Clock Power Ground Reset {Tie off} Scan Analog } {
    lappend options -display_option [list "Nets/$kind" false]
  }
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
}
save_image -resolution [expr { $longer / $pixels }] {*}$options $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
