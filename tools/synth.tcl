# gatesyn tools/synth.tcl LEVEL OUT_DIR [-blackbox MODULE] [-lib VIEW] [-unit MODULE] FILES..
set level [lindex $argv 0]
set out [lindex $argv 1]
set blackboxes {}
set views {}
set units {}
set files {}
for {set i 2} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -blackbox { lappend blackboxes [lindex $argv [incr i]] }
    -lib { lappend views [lindex $argv [incr i]] }
    -unit { lappend units [lindex $argv [incr i]] }
    default { lappend files $word }
  }
}
file mkdir $out

# LIBRARIES
# Slow corner in three flavours; the SRAM views come last because the first
# file sets the units (ps, fF) and theirs are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach view $views {
  read_liberty $view
}

# CELL CHOICE
# Small xp cells follow the platform's own bar. Only flops with a scan twin are
# allowed, since the layout flow swaps DFFHQN for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 4

# DESIGN
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$files

# REGISTERS
# Registers keep their names and stored polarity for the equivalence and RTL
# checks, and constant or equal ones are not merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A counting run keeps the units as modules and writes no netlist. The netlist
# run stays flat, so that its names are those that the constraints use.
if {[llength $units]} {
  set_keep_hierarchy $units
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Instantiated clock gates, clock muxes and the buffers that carry the generated
# clocks stay exactly as written, also where an enable or select is constant.
set_dont_touch [get_cells -quiet {*u_icg *u_buf *_mux.u_mux *_mux.u_select_inv}]

# SYNTHESIS
if {[llength $units]} {
  synthesize
  report_results
  report_cell_usage
} else {
  synthesize -stages $out/stages
  report_results
  report_cell_usage
  report_checks -path_count 5
  write_netlist $out/synth.v
}
