# Clock network of a flat design

# Name the net of a pin in its own level
proc local_net { object } {
  if { [$object is_top_level_port] } {
    return [get_full_name [get_nets [get_full_name $object]]]
  }
  set net [$object net]
  expr { $net eq "NULL" ? "" : [get_full_name $net] }
}

# Trace every clock from its sources to the register and SRAM clock pins
# The walk follows each driver's flat fanout, so a net that crosses a
# partition's pin is one net, named at its driver. It goes on through
# buffers, inverters, clock gates and any other combinational cell, and
# stops at a register's pin. The result has one entry per driven net, and
# clock_network_nets lists the nets of every level that the network uses.
proc trace_clock_network {} {
  set ::clock_network_nets [dict create]
  set ::clock_network_counts [dict create buffers 0 inverters 0 gates 0 logic 0 \
    flops 0 srams 0 data_pins 0 ports 0]
  set traced [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue $source
    }
  }

  for { set next 0 } { $next < [llength $queue] } { incr next } {
    set driver [lindex $queue $next]
    set driver_name [get_full_name $driver]
    if { [dict exists $traced $driver_name] } {
      continue
    }
    set net [local_net $driver]
    if { $net eq "" } {
      continue
    }
    dict set ::clock_network_nets $net 1
    set slew [get_property $driver slew_max]
    set loads 0

    foreach pin [get_fanout -from $driver -pin_levels 1 -flat -trace_arcs all] {
      if { [get_full_name $pin] eq $driver_name } {
        continue
      }
      incr loads
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
      if { [$pin is_top_level_port] } {
        dict incr ::clock_network_counts ports
        continue
      }
      dict set ::clock_network_nets [local_net $pin] 1

      # Stop at a register, or follow the cell to its outputs
      set instance [$pin instance]
      set cell [get_property $instance liberty_cell]
      if { [get_property $pin is_register_clock] } {
        dict incr ::clock_network_counts [expr { [get_property $cell is_memory] ? "srams" : "flops" }]
        continue
      }
      if { [llength [get_pins -quiet -of_objects $instance -filter "is_register_clock"]] } {
        dict incr ::clock_network_counts data_pins
        continue
      }
      if { [get_property $cell is_buffer] } {
        dict incr ::clock_network_counts buffers
      } elseif { [get_property $cell is_inverter] } {
        dict incr ::clock_network_counts inverters
      } elseif { [get_property $pin is_clock] } {
        dict incr ::clock_network_counts gates
      } else {
        dict incr ::clock_network_counts logic
      }
      lappend queue {*}[get_pins -of_objects $instance -filter "direction == output"]
    }

    if { $loads } {
      set cell port
      if { ![$driver is_top_level_port] } {
        set cell [get_property [$driver instance] ref_name]
      }
      dict set traced $driver_name [dict create net $net driver $driver_name cell $cell slew $slew loads $loads]
    } else {
      dict set traced $driver_name {}
    }
  }

  if { [dict get $::clock_network_counts flops] + [dict get $::clock_network_counts srams] == 0 } {
    error "the clock trace reaches no register clock pin"
  }

  set nets {}
  dict for { name record } $traced {
    if { [dict size $record] } {
      lappend nets $record
    }
  }
  return $nets
}
