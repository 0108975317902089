# Placement legality of a level's final layout, with its region groups.
#
# The legalizer's own check (check_placement) turns a cell's height into a row index and that index back into a
# row's place through the table of rows that exist. Where no row exists at some heights across the whole core, as
# at the top beside the partitions, whose channels are too narrow for rows, every index above that gap points
# rows too high, and each member of a region group above it counts as outside its region although it lies inside.
# This check therefore judges the regions by geometry, and runs the legalizer's check once with a row of one site
# at each missing height, laid at the core's left edge in this session only, so that the row table has no gap.
#
# Environment: LEVEL, BUILD_DIR, and for the top PARTITION_DIR; STAGE names the DEF (default layout/final).
# BAD=1 moves the first member of the first region group below its region and onto a free row, a bad input that
# must fail both parts.

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl

read_platform_lefs $macro_lefs
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "layout/final"}]
read_def $::env(BUILD_DIR)/$stage.def

set block [ord::get_db_block]
set failures 0

# A body ends by returning what failed, or nothing; an error counts as a failure.
proc check {name body} {
  set code [catch {uplevel 1 $body} result]
  if {$code == 1} {
    puts "FAIL $name: $result"
    incr ::failures
  } elseif {$result ne ""} {
    puts "FAIL $name: $result"
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

# ROW TABLE
set rows [$block getRows]
if {![llength $rows]} {
  error "the layout has no rows"
}
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set row_orient {}
foreach row $rows {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set heights [lsort -integer [dict keys $row_orient]]
set missing {}
for {set y [lindex $heights 0]} {$y < [lindex $heights end]} {incr y $row_height} {
  if {![dict exists $row_orient $y]} {
    lappend missing $y
  }
}
puts "rows [llength $rows] at [llength $heights] heights, [llength $missing] heights without a row"

# BAD INPUT
if {[info exists ::env(BAD)] && $::env(BAD)} {
  set group [lindex [$block getGroups] 0]
  set inst [lindex [$group getInsts] 0]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set target [$box yMin]
  foreach y [lreverse $heights] {
    if {$y + $row_height <= [$box yMin] - 10 * $row_height} {
      set target $y
      break
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x $target
  $inst setOrient [dict get $row_orient $target]
  puts "bad input: [$inst getName] of [$group getName] moved from y [um $y] to [um $target] um"
}

# REGIONS BY GEOMETRY
# Every member of a group lies wholly inside one box of its group's region.
check "region members inside their regions" {
  set outside {}
  set members 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [lmap b [$region getBoundaries] {list [$b xMin] [$b yMin] [$b xMax] [$b yMax]}]
    foreach inst [$group getInsts] {
      incr members
      set bbox [$inst getBBox]
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$bbox xMin] >= $x0 && [$bbox yMin] >= $y0 && [$bbox xMax] <= $x1 && [$bbox yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend outside "[$inst getName] ([$group getName])"
      }
    }
  }
  puts "region members [llength [$block getGroups]] groups, $members cells, [llength $outside] outside"
  if {!$members && [llength [$block getGroups]]} {
    return "the region groups hold no cells"
  }
  if {[llength $outside]} {
    return "[llength $outside] outside, first [lrange $outside 0 4]"
  }
  return ""
}

# THE LEGALIZER'S CHECK ON A ROW TABLE WITHOUT GAPS
check "legal placement (check_placement, rows at [llength $missing] missing heights added)" {
  set n 0
  set core_x [[$block getCoreArea] xMin]
  foreach y $missing {
    # Rows alternate in orientation from the lowest one.
    set flip [expr {(($y - [lindex $heights 0]) / $row_height) % 2}]
    set first [dict get $row_orient [lindex $heights 0]]
    set orient [expr {$flip ? ($first eq "R0" ? "MX" : "R0") : $first}]
    odb::dbRow_create $block check_row_$n $site $core_x $y $orient HORIZONTAL 1 [$site getWidth]
    incr n
  }
  if {[catch {check_placement -verbose} why]} {
    return "check_placement: $why"
  }
  return ""
}

if {$failures} {
  puts "placement check FAILED ($failures)"
  exit 1
}
puts "placement check PASSED"
