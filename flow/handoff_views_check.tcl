# ----------------------------------------------------------------
# handoff_views_check.tcl : abstract and timing views read back
# ----------------------------------------------------------------

foreach name {TECH_LEF LEF_FILE LIB_VIEWS FLOORPLAN_FILE} {
  if {![info exists ::env($name)]} {
    puts "Error: handoff_views_check: $name is not set"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)

set faults {}
set master [[ord::get_db] findMaster txe]
if {$master eq "NULL"} {
  puts "Error: handoff_views_check: no macro txe in $::env(LEF_FILE)"
  exit 1
}

# Die and notch corner of the floorplan
package require json
set plan_file [open $::env(FLOORPLAN_FILE)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value [lrange [dict get $plan die_um] 2 3] {expr {round($value * $units)}}] die_x die_y
lassign [lmap value [dict get $plan corner_um] {expr {round($value * $units)}}] notch_x notch_y

if {[$master getType] ne "BLOCK" || [$master getWidth] != $die_x || [$master getHeight] != $die_y} {
  lappend faults "macro is [$master getType] of [$master getWidth] x [$master getHeight], expected BLOCK of $die_x x $die_y"
}

# ================================================================
# Outline and obstructions
# ================================================================

# The notch is the open rectangle northeast of its corner
proc in_notch {box} {
  global notch_x notch_y
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}

set outline_area 0
set counts {}
set boxes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr counts $layer
  if {[in_notch $box]} {
    lappend faults "$layer obstruction over the notch: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {$layer eq "OVERLAP"} {
    set outline_area [expr {$outline_area + double([$box getDX]) * [$box getDY]}]
  } else {
    dict lappend boxes $layer $box
  }
}
set l_area [expr {double($die_x) * $die_y - double($die_x - $notch_x) * ($die_y - $notch_y)}]
if {abs($outline_area - $l_area) > 1} {
  lappend faults "OVERLAP covers $outline_area, the L $l_area (square dbu)"
}
foreach layer {li1 met1 met2 met3 met4 met5} {
  if {![dict exists $counts $layer]} {
    lappend faults "no obstruction on $layer"
  }
}

# ================================================================
# Pins
# ================================================================

# Every pin is reachable: no obstruction of its layer touches it
set pin_count 0
set gate_pins 0
foreach term [$master getMTerms] {
  if {[$term getDefaultAntennaModel] ne "NULL"} {
    incr gate_pins
  }
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      incr pin_count
      set layer [[$shape getTechLayer] getName]
      if {[in_notch $shape]} {
        lappend faults "pin [$term getName] lies in the notch"
      }
      if {![dict exists $boxes $layer]} {
        continue
      }
      foreach box [dict get $boxes $layer] {
        if {[$box xMin] <= [$shape xMax] && [$shape xMin] <= [$box xMax] &&
            [$box yMin] <= [$shape yMax] && [$shape yMin] <= [$box yMax]} {
          lappend faults "pin [$term getName] on $layer touches an obstruction"
          break
        }
      }
    }
  }
}

# The chip's antenna check needs the gate area behind the inputs
if {$gate_pins == 0} {
  lappend faults "no pin has a gate area"
}

# ================================================================
# Timing views
# ================================================================

# Each view has one cell txe whose pins are the abstract's signal pins
set signal_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$term getName]
  }
}
set signal_pins [lsort $signal_pins]

foreach view $::env(LIB_VIEWS) {
  set library [file rootname [file tail $view]]
  read_liberty $view
  set cell [get_lib_cells -quiet $library/txe]
  if {$cell eq ""} {
    lappend faults "$view has no cell $library/txe"
    continue
  }
  set names [lmap pin [get_lib_pins $library/txe/*] {get_name $pin}]
  set bits {}
  foreach name $names {
    if {"$name\[0\]" ni $names} {
      lappend bits $name
    }
  }
  if {[lsort $bits] ne $signal_pins} {
    lappend faults "$view: [llength $bits] pins, the abstract [llength $signal_pins] signal pins, or other names"
  }
}

puts "handoff_views_check: [llength [$master getMTerms]] pins with $pin_count shapes, obstructions $counts"
puts "handoff_views_check: gate area on $gate_pins pins"
puts "handoff_views_check: [llength $::env(LIB_VIEWS)] timing views"
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "handoff_views_check: FAIL, [llength $faults] faults"
  exit 1
}
puts "handoff_views_check: pass"
