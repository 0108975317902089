source flow/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "flat"}]

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not given"
  }
  if {![file readable $::env($name)]} {
    error "$name: no file $::env($name)"
  }
  if {$::env($name) ni $::inputs} { lappend ::inputs $::env($name) }
  return $::env($name)
}

# DESIGN
# A partition is read from its own layout. The top is read flat by default: the top's netlist instantiates
# tatoosh_port, the partition's netlist supplies that module, and each copy takes the partition's SPEF. With
# SCOPE=level the top is read from its own layout with the partitions as their timing views. The kit's
# extraction rules hold a single model, so one SPEF serves both corners.
set inputs {}
set partitions {}
if {$level eq "tatoosh_port"} {
  source flow/tatoosh_port/settings.tcl
  read_db [input_file PORT_ODB]
  read_corner_libraries $corner $macro_libs
  read_spef [input_file PORT_SPEF]
} elseif {$level eq "tatoosh" && $scope eq "level"} {
  input_file PARTITION_DIR
  source flow/tatoosh/settings.tcl
  read_db [input_file TOP_ODB]
  read_corner_libraries $corner $macro_libs
  read_spef [input_file TOP_SPEF]
} elseif {$level eq "tatoosh"} {
  source flow/tatoosh_port/settings.tcl
  set sram_lefs $macro_lefs
  set sram_libs $macro_libs
  input_file PARTITION_DIR
  source flow/tatoosh/settings.tcl
  lappend sram_lefs {*}[lsearch -all -inline -not -glob $macro_lefs $partition_dir/*]
  lappend sram_libs {*}[lsearch -all -inline -not -glob $macro_libs $partition_dir/*]
  read_platform_lefs $sram_lefs
  read_corner_libraries $corner $sram_libs
  read_verilog [input_file PORT_NETLIST]
  read_verilog [input_file TOP_NETLIST]
  link_design -hier tatoosh
  read_spef [input_file TOP_SPEF]
  foreach cell [get_cells -filter is_hierarchical *] {
    if {[string match tatoosh_port* [get_property $cell ref_name]]} { lappend partitions [get_full_name $cell] }
  }
  set partitions [lsort $partitions]
  if {[llength $partitions] != 4} {
    error "expected 4 partitions in the top, found [llength $partitions]"
  }
  foreach partition $partitions {
    read_spef -path $partition [input_file PORT_SPEF]
  }
} else {
  error "unknown level $level"
}

# CONSTRAINTS
# The clock-path slew limits are kept as the SDC sets them, since no query returns them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lsearch -inline -not -regexp [lrange $args 0 end-1] {^-}]
    foreach clock [get_clocks -quiet [lindex $args end]] {
      dict set ::clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The top's constraints know clk_ring only at its own divider, because a partition's view hides its ring divider.
# Read flat, each partition's divider output joins clk_ring, so that its ring registers run at the ring period
# and count in the ring domain.
if {$partitions ne ""} {
  rename create_generated_clock sdc_create_generated_clock
  proc create_generated_clock {args} {
    set at [lsearch -exact $args -name]
    if {$at >= 0 && [lindex $args $at+1] eq "clk_ring"} {
      set roots [lindex $args end]
      foreach partition $::partitions {
        lappend roots {*}[get_pins $partition/u_ring_div.u_quarter_buf.u_buf/Y]
      }
      lset args end $roots
    }
    uplevel 1 [list sdc_create_generated_clock {*}$args]
  }
}

set ::clock_tree_built 1
set sdc constraints/$design.$mode.sdc
lappend inputs $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Latency of each register's clock pin, from the clock's source edge: {clock early late} in ps for each clock
# that reaches it. Every register and SRAM of the design takes the rising edge (the falling-edge flops are
# barred in synthesis), so the pin's rise is read. A clock that arrives ideal is kept apart in ideal_pins.
set ideal_pins {}
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
      if {$kind eq "ideal"} {
        dict set ::ideal_pins [get_full_name $pin] $clock
        continue
      }
      set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$side eq "min"} {
        dict set found $clock early [expr {[dict exists $found $clock early] ? min($time, [dict get $found $clock early]) : $time}]
      } else {
        dict set found $clock late [expr {[dict exists $found $clock late] ? max($time, [dict get $found $clock late]) : $time}]
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    if {[dict exists $times early] && [dict exists $times late]} {
      lappend result [list $clock [dict get $times early] [dict get $times late]]
    }
  }
  return $result
}

# {latencies unclocked}: each clocked sink's clock_latency by name, and the names of the sinks that no clock reaches.
proc sink_latencies {sinks} {
  set latencies {}
  set unclocked {}
  foreach pin $sinks {
    set found [clock_latency $pin]
    if {[llength $found]} {
      dict set latencies [get_full_name $pin] $found
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  return [list $latencies $unclocked]
}

# Where a pin stands: the partition copy that holds it, or the level itself.
proc pin_place {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} { return $partition }
  }
  return $::level
}

# CLOCK TREE AND SINKS
# The tree is every pin on a net that carries a clock. A walk forward from the clock ports stops at the
# partition boundary when the top is read flat, so the timer's own list of clock nets is taken instead. The
# tree's buffers, gates and muxes drive clocks, so their own clock pins are no sinks. SRAM clock pins count as
# sinks, both read and write.
proc clock_tree_pins {} {
  set pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical]} { lappend pins $pin }
    }
  }
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_property $source is_port]} { lappend pins $source }
    }
  }
  return $pins
}

proc clock_sinks {tree} {
  set drivers {}
  foreach pin $tree {
    if {[get_property $pin direction] eq "output"} { dict set drivers [get_full_name [get_property $pin instance]] 1 }
  }
  set macros {}
  foreach cell [get_cells -hier -filter "ref_name =~ fake*"] { dict set macros [get_full_name $cell] 1 }
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $drivers $cell] || [dict exists $macros $cell]} continue
    lappend registers $pin
  }
  set srams {}
  foreach pin $tree {
    if {[get_property $pin direction] eq "input" && [dict exists $macros [get_full_name [get_property $pin instance]]]} {
      lappend srams $pin
    }
  }
  return [list $registers $srams]
}

# CROSSINGS
# Register pairs joined by a timed path whose launch and capture clocks differ: {launch capture launch_clock
# capture_clock skew}, with skew the capture latency less the launch latency (late arrivals). Every such pair has
# a register on a divided clock, so the walk starts from those registers, back from their inputs and forward
# from their outputs, never back through a clock pin into the tree. latencies maps a clock pin's name to its
# clock_latency, and tree holds the names of the clock tree's pins.
proc check_clock_pin {pin} {
  set clocks {}
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold}} { lappend clocks [$edge from_pin] }
  }
  $edges finish
  return [lsort -unique $clocks]
}

proc crossing_pairs {latencies tree} {
  set divided {}
  foreach clock [all_clocks] {
    if {[$clock is_generated]} { lappend divided [get_name $clock] }
  }
  set pairs {}
  dict for {name clocks} $latencies {
    set own [lindex $clocks 0 0]
    if {$own ni $divided} continue
    set cell [get_property [get_pins $name] instance]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![dict exists $tree [get_full_name $pin]]} { lappend inputs $pin }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach start [expr {[llength $inputs] ? [get_fanin -to $inputs -startpoints_only] : {}}] {
      set launch [get_full_name $start]
      if {$launch ne $name && [dict exists $latencies $launch]} { dict set pairs $launch $name 1 }
    }
    foreach end [get_fanout -from $outputs -endpoints_only] {
      foreach clock_pin [check_clock_pin $end] {
        set capture [get_full_name $clock_pin]
        if {$capture ne $name && [dict exists $latencies $capture]} { dict set pairs $name $capture 1 }
      }
    }
  }
  # The walks stop at the partition pins when the top is read flat, so the pairs whose path passes a partition
  # pin are taken from the timer's paths.
  if {[llength $::partitions]} {
    set boundary {}
    foreach partition $::partitions {
      lappend boundary {*}[get_pins -quiet -filter is_hierarchical $partition/*]
    }
    foreach from [all_clocks] {
      foreach to [all_clocks] {
        if {$from eq $to} continue
        set ends [find_timing_paths -from $from -through $boundary -to $to -path_delay max \
          -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach end $ends {
          set launch ""
          foreach pin [get_pins -of_objects [get_property [get_property $end startpoint] instance]] {
            if {[dict exists $latencies [get_full_name $pin]]} { set launch [get_full_name $pin] }
          }
          foreach clock_pin [check_clock_pin [get_property $end endpoint]] {
            set capture [get_full_name $clock_pin]
            if {$launch ne "" && [dict exists $latencies $capture]} { dict set pairs $launch $capture 1 }
          }
        }
      }
    }
  }

  set result {}
  dict for {launch captures} $pairs {
    lassign [lindex [dict get $latencies $launch] 0] launch_clock - launch_late
    foreach capture [dict keys $captures] {
      lassign [lindex [dict get $latencies $capture] 0] capture_clock - capture_late
      if {$launch_clock eq $capture_clock} continue
      lappend result [list $launch $capture $launch_clock $capture_clock [expr {$capture_late - $launch_late}]]
    }
  }
  return $result
}
