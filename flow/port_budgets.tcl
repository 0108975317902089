# OUTPUT BUDGETS ON A ROUTED LAYOUT
# An output budget counts from the clock arrival at a reference register. Sign-off adds that register's late
# arrival to the required time, where the router's timer takes its early arrival and credits the common clock
# path, which read 60 to 90 ps tighter on the top's transaction-layer outputs (layout T14) and sent repair after
# misses that sign-off does not see. While read_sdc_routed reads the constraints, each -max output delay with a
# reference pin becomes a plain delay less that register's late arrival in the named scene. Hold keeps the
# reference pin.

proc late_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {\(\S+ \^\) r\s+([-0-9.e]+):([-0-9.e]+)} $line -> early late]} {
      return $late
    }
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

proc read_sdc_routed {scene args} {
  rename ::set_output_delay ::sdc_set_output_delay
  proc ::set_output_delay {args} [format {
    set index [lsearch $args -reference_pin]
    if {$index < 0 || "-max" ni $args} {
      return [uplevel 1 [list ::sdc_set_output_delay {*}$args]]
    }
    set late [late_clock_arrival [lindex $args $index+1] %s]
    set args [lreplace $args $index $index+1]
    set value_index [expr {[lsearch $args -max] + 1}]
    set args [lreplace $args $value_index $value_index [expr {[lindex $args $value_index] - $late}]]
    uplevel 1 [list ::sdc_set_output_delay {*}$args]
  } [list $scene]]
  set failed [catch {uplevel 1 [list read_sdc {*}$args]} result]
  rename ::set_output_delay {}
  rename ::sdc_set_output_delay ::set_output_delay
  if {$failed} {
    error $result
  }
}
