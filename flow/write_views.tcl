# ----------------------------------------------------------------
# write_views.tcl : hand-off timing view of one mode and corner
# ----------------------------------------------------------------

# One session for each view, since with several corners loaded the fast
# view took the slow clock-to-output
foreach name {ODB_FILE LIB_FILES SPEF_FILE PORT_SPEF_FILE SDC_FILE MODE CORNER VIEW_FILE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 961 "write_views: $name is not set"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

# The chip's own cells drive the ports, so the view leaves the drivers
# out rather than count them twice
set ::txe_corner          $::env(CORNER)
set ::txe_without_drivers 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# ================================================================
# Input port wires
# ================================================================

# Characterized with an ideal ramp at the pin, a long input wire adds its
# whole slew to the ramp, which a driven wire does not, so the view read
# the hold at such pins too late. Each input port's wire therefore keeps
# its capacitance and its delay for an ideal edge but loses its
# resistance, and its loads see the pin's own slew.
set port_wires {}
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach load $loads {
    foreach edge [get_timing_edges -from $port -to $load] {
      set delays {}
      foreach key {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
        lappend delays [get_property $edge $key]
      }
      lappend port_wires [list $port $load $delays]
    }
  }
}
if {[llength $port_wires] == 0} {
  utl::error FLW 962 "write_views: no input port wire found"
}

read_spef $::env(PORT_SPEF_FILE)

set longest 0
foreach wire $port_wires {
  lassign $wire port load delays
  lassign $delays max_rise max_fall min_rise min_fall
  set_assigned_delay -net -rise -max -from $port -to $load $max_rise
  set_assigned_delay -net -fall -max -from $port -to $load $max_fall
  set_assigned_delay -net -rise -min -from $port -to $load $min_rise
  set_assigned_delay -net -fall -min -from $port -to $load $min_fall
  set longest [expr {max($longest, $max_rise, $max_fall)}]
}
puts "write_views: [llength $port_wires] input port wires, longest delay [format %.4f $longest] ns"

write_timing_model -library_name txe_$::env(MODE)_$::env(CORNER) $::env(VIEW_FILE)
