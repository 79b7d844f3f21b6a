# ----------------------------------------------------------------------
# views_sdc_check.tcl: timer session of views_sdc_check.sh
# ----------------------------------------------------------------------

foreach name {VIEWS_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "views_sdc_check: $name is not set"
    exit 2
  }
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog normanby_arb.v
link_design normanby_arb

puts "views_sdc_check: constraints follow"
if {[catch {read_sdc constraints.sdc} message]} {
  puts "Error: $message"
  exit 2
}
set clocks [llength [all_clocks]]
if {$clocks != 4} {
  puts "Error: $clocks clocks, 4 expected"
  exit 1
}
puts "views_sdc_check: read with $clocks clocks"
