source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl

read_platform_lefs $macro_lefs
read_def [stage_path $::env(STAGE) def]

# PICTURE
# The supply straps and pins would hide the cells, so this session's copy drops them before drawing. Cells are
# drawn only where they span a few pixels, so the width sets whether they show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
