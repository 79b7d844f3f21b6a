# ----------------------------------------------------------------------
# views_lef.tcl: abstract of the routed block
# ----------------------------------------------------------------------

foreach name {VIEWS_DB VIEWS_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "views_lef: $name is not set"
    exit 2
  }
}
if {![file readable $::env(VIEWS_DB)]} {
  puts stderr "views_lef: cannot read $::env(VIEWS_DB)"
  exit 2
}

read_db $::env(VIEWS_DB)
write_abstract_lef $::env(VIEWS_LEF)
puts "views_lef: abstract written to $::env(VIEWS_LEF)"
