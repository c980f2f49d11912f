# ----------------------------------------------------------------
# eco_antennas.tcl : nets over an antenna ratio at an SRAM pin
# ----------------------------------------------------------------

# The router's own antenna check credits these nets with a diffusion area
# that OpenROAD's check, which sign-off runs, does not, so a net into an
# SRAM input can pass the first and break the side area ratio in the
# second. Each net that OpenROAD finds over a ratio is listed with the
# instance and pin where it breaks the rule, for a diode there.
foreach name {DEF_FILE LEF_FILES OUT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_antennas.tcl: $name is not set"
    exit 1
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {$wired == 0} {
  puts "eco_antennas.tcl: the layout has no routed net"
  exit 1
}

set report [file rootname $::env(OUT_FILE)].rpt
check_antennas -report_file $report

# Each block of the report starts with its net and names its pins, and a
# broken rule is marked VIOLATED
set found {}
set net ""
set pin ""
set input [open $report]
foreach line [split [read $input] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net $name
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      puts "eco_antennas.tcl: a broken rule with no net or pin in $report"
      exit 1
    }
    dict set found "$net $pin" 1
  }
}
close $input

set out [open $::env(OUT_FILE) w]
foreach item [dict keys $found] {
  puts $out $item
  utl::info FLW 956 "eco antennas: net [lindex $item 0] breaks a ratio at [lindex $item 1]"
}
close $out
utl::info FLW 957 "eco antennas: [dict size $found] nets over an antenna ratio"
