# Top clock tree picture

# Read the views and the routed top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour { R L } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach partition $::env(PARTITIONS) {
  read_lef $::env(VIEW_DIR)/$partition.lef
}
read_def $::env(PICTURE_DEF)

# List the die and every buffer or inverter that drives a clock net
set block [ord::get_db_block]
set unit [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set area [list [expr { [$die xMin] / $unit }] [expr { [$die yMin] / $unit }] \
  [expr { [$die xMax] / $unit }] [expr { [$die yMax] / $unit }]]
set resolution $::env(PICTURE_RESOLUTION)
set list_file [open $::env(BUFFER_FILE) w]
puts $list_file "die $area resolution $resolution"
set buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || $driver eq "" } {
    continue
  }
  set inst [$driver getInst]
  if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    puts $list_file "buffer [$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $unit }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $unit }]"
    incr buffers
  }
}
close $list_file
puts "listed $buffers clock buffers and inverters"

# Draw the cells alone, then the clock nets alone, over the die
# The display controls take patterns only with the viewer open, so both
# pictures are drawn in a viewer that closes when the script ends.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -area $area -resolution $resolution $::env(CELLS_FILE)

  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/M2" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  save_image -area $area -resolution $resolution $::env(CLOCK_FILE)
} false

foreach picture [list $::env(CELLS_FILE) $::env(CLOCK_FILE)] {
  if { ![file exists $picture] } {
    puts "ERROR: $picture was not written"
    exit 1
  }
  puts "wrote $picture"
}
