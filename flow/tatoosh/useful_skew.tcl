# USEFUL SKEW ON THE ROUTED TOP
# Registers that still miss setup after repair get their clock later by a hold cell on their clock pin, where the
# hold slack at their data pin (fast corner) and the setup slack of the paths they launch (slow corner) leave
# room, in both modes. The cell's delay at the slow corner is at least the miss plus the margin and leaves each of
# those slacks the margin; at the fast corner a hold cell takes under 0.6 of its slow delay, so hold loses less
# than setup gains.

# Hold cells by their delay at the slow corner with a light load, ps (layout T14 reports).
set skew_cells {
  BUFx2_ASAP7_75t_R 15
  HB1xp67_ASAP7_75t_R 35
  HB2xp67_ASAP7_75t_R 55
  HB3xp67_ASAP7_75t_R 80
  HB4xp67_ASAP7_75t_R 110
}

# Flops only: a clock gate's later clock would move every register behind it.
proc register_clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  if {![string match *DF* [get_property $inst ref_name]]} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return $clock_pins
}

# Worst slack over the pins in both modes; 1e9 where no path is timed.
proc worst_slack_of {pins side} {
  set worst 1e9
  foreach mode {func scan} {
    set_mode $mode
    foreach pin $pins {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func
  return $worst
}

proc delay_late_registers {margin} {
  set changed {}
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  foreach path $ends {
    set end [get_property $path endpoint]
    set miss [expr {-[get_property $path slack]}]
    set clock_pin [register_clock_pin $end]
    if {$clock_pin eq "" || [get_full_name $clock_pin] in $changed} continue
    set inst [get_cells -of_objects $end]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set data_pins [get_pins -of_objects $inst -filter "direction == input && is_register_clock == 0"]
    set hold [worst_slack_of $data_pins min]
    set launch [worst_slack_of $outputs max]
    set room [expr {min(1.6 * ($hold - $margin), $launch - $margin)}]
    set chosen ""
    foreach {cell delay} $::skew_cells {
      if {$delay >= $miss + $margin && $delay <= $room} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "useful skew: %s misses by %.1f ps, room %.1f ps (hold %.1f, launch %.1f): none" \
        [get_full_name $end] $miss $room $hold $launch]
      continue
    }
    insert_buffer -load_pins [list [get_full_name $clock_pin]] -buffer_cell $chosen -buffer_name skew_buffer \
      -net_name skew_net
    lappend changed [get_full_name $clock_pin]
    puts [format "useful skew: %s misses by %.1f ps: %s on its clock (hold %.1f, launch %.1f)" \
      [get_full_name $end] $miss $chosen $hold $launch]
  }
  return $changed
}
