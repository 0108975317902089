# SCAN INPUT HOLD ON THE ROUTED TOP
# A scan input is fed by its chain neighbour over a short wire, so its hold is repaired to just over the margin,
# where sign-off's extraction of the routed top reads up to 7 ps less (S-T23-slack: five scan inputs at -0.2 to
# -6.7 ps of hold at FF in func mode, with the router's timer at -0.8 ps or better). Each scan input whose hold in
# either mode is under the margin gets one hold cell, where its setup in both modes has room for that cell.

proc hold_scan_inputs {hold_margin setup_least cell} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend pins [get_full_name [get_pins [string map {\\ ""} [$inst getName]]/SI]]
    }
  }

  # Worst of both modes for each pin; a pin that no path reaches in a mode keeps 1e9 there.
  foreach name $pins {
    set hold($name) 1e9
    set setup($name) 1e9
  }
  foreach mode {func scan} {
    set_mode $mode
    foreach name $pins {
      set pin [get_pins $name]
      foreach side {min max} store {hold setup} {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < [set ${store}($name)]} {
          set ${store}($name) $slack
        }
      }
    }
  }
  set_mode func

  set held {}
  set short 0
  foreach name $pins {
    if {$hold($name) >= $hold_margin} continue
    if {$setup($name) < $setup_least} {
      incr short
      continue
    }
    insert_buffer -load_pins [list $name] -buffer_cell $cell -buffer_name scan_hold -net_name scan_hold_net
    lappend held $name
  }
  puts [format "scan input hold: %d of %d scan inputs under %.1f ps, %d of them without setup room" \
    [expr {[llength $held] + $short}] [llength $pins] $hold_margin $short]
  return $held
}
