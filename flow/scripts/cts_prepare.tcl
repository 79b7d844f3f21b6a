# ----------------------------------------------------------------------
# cts_prepare.tcl: controllers centred, RAM clock pins set aside
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform's clock wire value is 51 ohm/um, against 19 on M5, where
# the trunks are routed.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Controllers at the centre of their sinks
# ----------------------------------------------------------------------

# Placement put them there already. The repair after placement moved the
# sinks a little, so they are centred again.
source [file join [file dirname [info script]] controller_place.tcl]

detailed_placement

# ----------------------------------------------------------------------
# RAM clock pins
# ----------------------------------------------------------------------

# The tree builder would put the RAMs on a macro tree of their own, which
# clocks them well before the flops. Their clock pins leave the net here
# and join a leaf of the register tree in cts_finish.tcl.
set ::ram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set lib_pin [get_lib_pins -quiet */[$master getName]/[$mterm getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 962 "Clock pin [$inst getName]/[$mterm getName] is not connected."
    }
    lappend ::ram_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
puts "RAM clock pins set aside: [llength $::ram_clock_pins]"
