# RING OUTPUT HOLD
# The ring ports' budgets count from the clk_ring register nearest the mean arrival. Read flat, the partitions'
# ring registers join that mean and move the reference about 11 ps later, so the hub's outputs are repaired for
# hold against a minimum output delay raised by this margin, then the budget goes back to the constraints' 0.
proc ring_output_hold_budget {extra} {
  set ports [get_ports -filter "direction == output" ring_*]
  set_output_delay {*}[at_mean_arrival clk_ring] -min $extra $ports
}
