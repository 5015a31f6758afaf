# B0 top constraints behind the clock tree

set eco_dir [file dirname [info script]]
source $eco_dir/../../flow/mysid_tg/constraints_after_tree.tcl
source $eco_dir/../constraints/b0.sdc
puts "B0 constraints read: 10 ps hold uncertainty, 90 ps data-net transition"
