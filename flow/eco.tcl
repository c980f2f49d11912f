# ----------------------------------------------------------------
# eco.tcl : branch trim and repair on the routed layout
# ----------------------------------------------------------------

# Run by the flow's run target after routing, on the routed database
# and the two SPEF files that flow/eco_extract.tcl wrote from it

foreach name {ECO_INPUT ECO_OUTPUT SPEF_SLOW SPEF_FAST ECO_HOLD_MARGIN SLEW_DRIVERS CLOCK_LEAVES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 984 "eco: $name is not set"
  }
}
foreach name {ECO_INPUT SPEF_SLOW SPEF_FAST SLEW_DRIVERS CLOCK_LEAVES} {
  if {![file readable $::env($name)]} {
    utl::error FLW 985 "eco: cannot read $::env($name)"
  }
}

# ================================================================
# Design and parasitics
# ================================================================

# Each library is read once, and each scene names its own
foreach library [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
read_spef -name max_rc $::env(SPEF_SLOW)
read_spef -name min_rc $::env(SPEF_FAST)

# New and changed nets get estimated wires
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Each net's pins and each instance's place before any edit, so that
# the nets to route again can be found afterwards
set block [ord::get_db_block]
set pins_before  {}
set cells_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ================================================================
# Branch trim in shift at the slow corner
# ================================================================

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
set tree_sinks {}
foreach {side clock} {tx clk_tx sys clk_sys} {
  set names {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_occ_* [get_full_name $pin]]} {
      lappend names [get_full_name $pin]
    }
  }
  dict set tree_sinks $side $names
}

# The first mode replaces the functional constraints, and its first
# scene the default one, so that only this scene is timed in the trim
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef max_rc
source $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]

source $::env(PROJECT_ROOT)/flow/eco_trim.tcl

# ================================================================
# Clock leaf nets with a slow edge at the typical corner
# ================================================================

# flow/eco_leaves.tcl lists the driver of each clock net on which a
# register's clock edge is too slow at the typical corner. Each such net
# is split in two along the longer side of its registers' spread: the
# nearer half stays on the driver, and the other half gets a copy of the
# driver, fed from the same net and placed at the centre of its
# registers. Both halves then carry about half the load, and the timing
# repair below sees the new arrivals.
set split 0
set leaves [open $::env(CLOCK_LEAVES)]
foreach name [split [read $leaves] \n] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 994 "eco: no instance '$name' from $::env(CLOCK_LEAVES)"
  }
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend input $iterm
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend output $iterm
    }
  }
  if {[llength $input] != 1 || [llength $output] != 1} {
    utl::error FLW 994 "eco: '$name' is not a buffer or inverter with one input and one output"
  }
  set net   [$output getNet]
  # The trunks and roots that the clock tree stage built are kept as they
  # are, and the scan_clk trunk's slow edge at the controller belongs to a
  # clock that func holds constant
  if {[$net isDoNotTouch] || [$inst isDoNotTouch]} {
    utl::warn FLW 998 "eco: '$name' drives the kept net [$net getName], not split"
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    utl::warn FLW 995 "eco: '$name' drives [llength $sinks] sink, not split"
    continue
  }
  set xs     [lmap item $sinks {lindex $item 0}]
  set ys     [lmap item $sinks {lindex $item 1}]
  lassign [$inst getLocation] x0 y0
  set axis   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  set first  [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  # The half on the driver's side stays on it
  set origin [expr {$axis == 0 ? $x0 : $y0}]
  set mean_first  [expr {[tcl::mathop::+ {*}[lmap item $first {lindex $item $axis}]] / double([llength $first])}]
  set mean_second [expr {[tcl::mathop::+ {*}[lmap item $second {lindex $item $axis}]] / double([llength $second])}]
  if {abs($mean_first - $origin) > abs($mean_second - $origin)} {
    lassign [list $second $first] first second
  }

  set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  set new_net [odb::dbNet_create $block [$net getName]_split]
  $new_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $new_net
  foreach item $second {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $new_net
  }
  set xs [lmap item $second {lindex $item 0}]
  set ys [lmap item $second {lindex $item 1}]
  $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $copy setPlacementStatus PLACED
  utl::info FLW 996 "eco: clock net [$net getName] split, [llength $first] sinks stay on $name, [llength $second] go to ${name}_split"
  incr split
}
close $leaves
utl::info FLW 997 "eco: $split clock nets split"

# ================================================================
# Scenes of every mode
# ================================================================

define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef min_rc
foreach mode {func capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef max_rc
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef min_rc
  source $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# Setup at the slow corner and hold at the fast one, per mode, and the
# electrical misses over every scene
# Setup at the slow corner and hold at the fast one, per mode, and the
# electrical misses over every scene. Returns the count of misses.
proc report_figures {label} {
  set misses 0
  foreach mode {func shift capture} {
    set line [format "eco %-8s %-7s" $label $mode]
    foreach {scene delay} [list ${mode}_slow max ${mode}_fast min] {
      set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
      set failing [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      incr misses [llength $failing]
      append line [format "  %s WNS %+.3f ns TNS %.3f ns (%d)" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property [lindex $worst 0] slack] $total [llength $failing]]
    }
    utl::info FLW 980 $line
  }
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  utl::info FLW 981 [format "eco %-8s slew %d, capacitance %d, fanout %d misses" $label {*}$electrical]
  return [list $misses [tcl::mathop::+ {*}$electrical]]
}

lassign [report_figures before] timing_misses electrical_misses

# ================================================================
# Repair
# ================================================================

# Fillers make way for the new cells and come back after routing
remove_fillers

# Only misses are repaired. The repair would otherwise also pad
# endpoints that meet hold narrowly, which sign-off's own extraction
# here does not call for.
if {$electrical_misses > 0} {
  repair_design -verbose
}
if {$timing_misses > 0} {
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
if {$electrical_misses + $timing_misses > 0} {
  report_figures repaired
}

# ================================================================
# Drivers over the slew limit
# ================================================================

# flow/eco_slew.tcl times the routed layout alone at the slow corner and
# lists each driver over the constraints' slew limit with its stronger cell
set sized 0
set drivers [open $::env(SLEW_DRIVERS)]
foreach line [split [read $drivers] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line name master
  set inst   [$block findInst $name]
  set strong [[ord::get_db] findMaster $master]
  if {[llength $line] != 2 || $inst eq "NULL" || $strong eq "NULL"} {
    utl::error FLW 989 "eco: cannot size '$line' from $::env(SLEW_DRIVERS)"
  }

  # Port buffers are held against the repairs, so the hold is lifted for
  # the swap alone
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $strong
  $inst setDoNotTouch $held
  incr sized
}
close $drivers
utl::info FLW 990 "eco: $sized drivers over the slew limit sized up"

# ================================================================
# Antenna buffers
# ================================================================

# flow/eco_antennas.tcl lists each net that OpenROAD's antenna check finds
# over a ratio, with the SRAM pin where it breaks the rule. That check
# gives met4's side area no credit for a diode on these nets, so a buffer
# goes beside the pin instead: the net then ends at the buffer's input,
# whose gate area is four times the pin's, and a short net of its own
# reaches the pin. Legalization and routing below take it as a new cell.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffers 0
set listed [open $::env(ANTENNA_NETS)]
foreach line [split [read $listed] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line name pin_name
  set net   [$block findNet $name]
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {[llength $line] != 2 || $net eq "NULL" || $inst eq "NULL"} {
    utl::error FLW 967 "eco: cannot place an antenna buffer for '$line' from $::env(ANTENNA_NETS)"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
    utl::error FLW 967 "eco: '$pin_name' is not a pin of net $name"
  }
  set box    [$iterm getBBox]
  set buffer [odb::dbInst_create $block $buffer_master eco_antenna_buffer$buffers]
  set short  [odb::dbNet_create $block eco_antenna_net$buffers]
  $iterm disconnect
  $iterm connect $short
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $short
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffers
}
close $listed
utl::info FLW 968 "eco: $buffers antenna buffers placed"

# ================================================================
# Changes
# ================================================================

set changed_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    continue
  }
  set place [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $place} {
    lappend changed_cells $inst
  }
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The routed layout has antenna diodes beside tie cells, placed by the
# router, which the tie cells' padding would reject. The padding serves
# legalization only.
source $::env(PROJECT_ROOT)/flow/tie_padding.tcl
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net is routed again where its pins changed or one of its cells moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    dict set touched [$net getName] $net
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 982 "eco: [llength $changed_cells] cells new, resized or moved, [dict size $touched] nets to route again"

# ================================================================
# Routing
# ================================================================

if {[dict size $touched] > 0} {
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  if {![design_is_routed]} {
    utl::error FLW 983 "eco: nets left unrouted"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT)
