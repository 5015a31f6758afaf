# Scan chain stitching

# Place the cells once, without timing, so that chains can follow their places
puts "first global placement for scan stitching"
global_placement -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set limit 1000

# Trace a clock pin's net back through buffers and clock gates to its port
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return "" }
    set next ""
    foreach pin { CLK A } {
      set input [$driver findITerm $pin]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set next [$input getNet]
        break
      }
    }
    if { $next eq "" } { return "" }
    set net $next
  }
  return ""
}

# Collect the scan flops by clock, with their places
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { $port eq "" } {
    utl::error FLW 930 "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y [[$inst findITerm CLK] getNet]]
}

# Find the scan ports
set inputs [lsort -dictionary [lmap port [get_ports scan_in*] { get_name $port }]]
set outputs [lsort -dictionary [lmap port [get_ports scan_out*] { get_name $port }]]
set chains [llength $inputs]
if { $chains == 0 || $chains != [llength $outputs] } {
  utl::error FLW 931 "found $chains scan inputs and [llength $outputs] scan outputs"
}

# Share the chains among the clocks by their flop counts
# Every clock gets at least one chain, and no chain holds more than the limit.
set total 0
dict for { port list } $flops { incr total [llength $list] }
set shares [dict create]
set given 0
dict for { port list } $flops {
  set share [expr { max(1, int(floor($chains * [llength $list] / double($total)))) }]
  dict set shares $port $share
  incr given $share
}
while { $given < $chains } {
  set fullest ""
  dict for { port list } $flops {
    set load [expr { [llength $list] / double([dict get $shares $port]) }]
    if { $fullest eq "" || $load > $best } {
      set fullest $port
      set best $load
    }
  }
  dict incr shares $fullest
  incr given
}
if { $given > $chains } {
  utl::error FLW 932 "[dict size $flops] clocks need more than $chains chains"
}

# Snake through flops in bands
proc snake { flops along across } {
  set width [expr { max(1, int(ceil(sqrt([llength $flops])))) }]
  set flops [lsort -integer -index $across $flops]
  set order {}
  for { set band 0 } { $band * $width < [llength $flops] } { incr band } {
    set piece [lsort -integer -index $along [lrange $flops [expr { $band * $width }] [expr { ($band + 1) * $width - 1 }]]]
    if { $band % 2 } { set piece [lreverse $piece] }
    lappend order {*}$piece
  }
  return $order
}

# Order flops by clock gate, gates west to east
# A chain that steps between two gated branches sees their skew on a path
# with no logic, which hold repair mends with buffers. Within a gate the
# flops go as a snake, so the chain meets each gate once.
proc gate_order { flops } {
  set gates [dict create]
  foreach flop $flops {
    dict lappend gates [lindex $flop 3] $flop
  }
  set keyed {}
  dict for { net members } $gates {
    set sum 0
    foreach flop $members { incr sum [lindex $flop 1] }
    lappend keyed [list [expr { $sum / double([llength $members]) }] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[snake [lindex $entry 1] 2 1]
  }
  return $order
}

# Choose how chains follow the flops
# By location, each chain takes one column of the clock's flops and snakes
# through it. By gate, the clock's flops are cut in gate order.
set chain_order location
if { [info exists ::env(SCAN_CHAIN_ORDER)] } { set chain_order $::env(SCAN_CHAIN_ORDER) }
if { $chain_order ni { location gate } } {
  utl::error FLW 934 "SCAN_CHAIN_ORDER is '$chain_order', not location or gate"
}
puts "scan chains ordered by $chain_order"

# Cut each clock's flops into its chains
set chain 0
set lengths {}
dict for { port list } $flops {
  set count [dict get $shares $port]
  set length [expr { int(ceil([llength $list] / double($count))) }]
  if { $length > $limit } {
    utl::error FLW 933 "clock $port needs chains of $length flops, over $limit"
  }
  if { $chain_order eq "gate" } {
    set list [gate_order $list]
  } else {
    set list [lsort -integer -index 1 $list]
  }
  for { set part 0 } { $part < $count } { incr part } {
    set order [lrange $list [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]
    if { $chain_order eq "location" } {
      set order [snake $order 1 2]
    }

    # Keep a synchronizer's first stage off the end of a chain
    if { [llength $order] > 1 && [string match *first_stage* [[lindex $order end 0] getName]] } {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Connect scan input, flops and scan output
    set previous [$block findNet [lindex $inputs $chain]]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block [lindex $inputs $chain]]
      [$block findBTerm [lindex $inputs $chain]] connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
    }
    set bterm [$block findBTerm [lindex $outputs $chain]]
    set tie [$bterm getNet]
    $bterm disconnect
    if { $tie ne "NULL" } {
      foreach iterm [$tie getITerms] {
        set driver [$iterm getInst]
        if { [$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
      if { [llength [$tie getITerms]] == 0 && [llength [$tie getBTerms]] == 0 } {
        odb::dbNet_destroy $tie
      }
    }
    $bterm connect $previous
    lappend lengths [llength $order]
    puts "chain $chain on $port: [llength $order] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
    incr chain
  }
}
puts "stitched $chain chains, longest [tcl::mathfunc::max {*}$lengths] flops"
