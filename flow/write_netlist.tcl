# ----------------------------------------------------------------
# write_netlist.tcl : netlist of a stage without physical cells
# ----------------------------------------------------------------

# Taps, fill and decap cells have no function, so the equivalence check
# gets the netlist without them
read_db $::env(ODB_FILE)

set physical [list $::env(TAP_CELL_NAME)]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *decap* $name]} {
      if {$name ni $physical} {
        lappend physical $name
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
