# ----------------------------------------------------------------------
# decap.tcl: decap cells where the supply drop is highest
# ----------------------------------------------------------------------

# The kit's Liberty has no decap cells. Their capacitance at TT comes from
# the table that scripts/decap_cells.py writes from the kit's netlists.
set cap_table [dict create]
set handle [open $::env(DECAP_TABLE)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cell"} {
    set columns $fields
    continue
  }
  if {[llength $fields] != [llength $columns]} {
    utl::error FLW 990 "Unparsed line in $::env(DECAP_TABLE): $line"
  }
  set row [dict create {*}[concat {*}[lmap name $columns value $fields {list $name $value}]]]
  if {[dict get $row corner] eq "TT"} {
    dict set cap_table [dict get $row cell] [dict get $row cap_fF]
  }
}
close $handle

set cell_caps {}
foreach cell $::env(DECAP_CELLS) {
  if {![dict exists $cap_table $cell]} {
    utl::error FLW 991 "Decap cell $cell has no TT capacitance in $::env(DECAP_TABLE)."
  }
  lappend cell_caps $cell [dict get $cap_table $cell]
}

# ----------------------------------------------------------------------
# Drop map and insertion
# ----------------------------------------------------------------------

# M8 and M9 need a resistance for the analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

analyze_power_grid -net VDD
insert_decap -target_cap [expr {$::env(DECAP_TARGET) * 1000.0}] -cells $cell_caps -net VDD
global_connect

# Count and capacitance of what went in
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
set capacitance 0.0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $cap_table $name]} {
    incr count
    set capacitance [expr {$capacitance + [dict get $cap_table $name]}]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "Decap: %d cells, %.1f pF at TT, %.1f um2, target %.1f pF" \
        $count [expr {$capacitance / 1000.0}] $area $::env(DECAP_TARGET)]
if {$capacitance < 0.98 * $::env(DECAP_TARGET) * 1000.0} {
  utl::error FLW 992 "Decap reached [format %.1f [expr {$capacitance / 1000.0}]] pF of $::env(DECAP_TARGET) pF."
}
