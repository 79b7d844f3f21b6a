# ----------------------------------------------------------------------
# leakage_report.tcl: leakage of the final layout at one corner
# ----------------------------------------------------------------------

# A missing input or a report line that cannot be read stops the script
# with exit code 2 and leaves no table.

proc fail {message} {
  puts stderr "leakage_report: $message"
  exit 2
}

foreach name {LEAK_CORNER LEAK_DEF LEAK_LEFS LEAK_LIBS LEAK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEAK_DEF) $::env(LEAK_LEFS) $::env(LEAK_LIBS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file delete $::env(LEAK_TABLE)

foreach lef $::env(LEAK_LEFS) {
  read_lef $lef
}
foreach lib $::env(LEAK_LIBS) {
  read_liberty $lib
}
read_def $::env(LEAK_DEF)

# Leakage needs no activity and no clocks. Taps, fill and decap have no
# Liberty view and are left out; the decap's leakage is in its own table.
set raw $::env(LEAK_TABLE).report
report_power > $raw

set handle [open $raw]
set rows {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
         $line -> group internal switching leakage total]} {
    if {![string is double -strict $leakage]} {
      fail "unreadable leakage in: $line"
    }
    lappend rows [list $group $leakage]
  }
}
close $handle
if {[llength $rows] != 6} {
  fail "[llength $rows] of 6 groups found in $raw"
}

set table [open $::env(LEAK_TABLE) w]
puts $table "# leakage at $::env(LEAK_CORNER) of $::env(LEAK_DEF), from report_power"
puts $table "group\tleakage_uW"
foreach row $rows {
  puts $table [format "%s\t%.2f" [lindex $row 0] [expr {[lindex $row 1] * 1e6}]]
}
close $table
puts "leakage_report: [lindex [lsearch -index 0 -inline $rows Total] 1] W at $::env(LEAK_CORNER)"
