# ----------------------------------------------------------------------
# write_sdf.tcl: routed delays at both corners as SDF
# ----------------------------------------------------------------------

proc fail {message} {
  puts stderr "write_sdf: $message"
  exit 2
}

foreach name {SDF_DB SDF_SPEF SDF_SDC SDF_ROOT SDF_SLOW_LIBS SDF_FAST_LIBS SDF_DIR SDF_SINKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(SDF_DB) $::env(SDF_SPEF) $::env(SDF_SLOW_LIBS) $::env(SDF_FAST_LIBS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ----------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SDF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SDF_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(SDF_DB)

# The mode files source their parts from the project's root
set here [pwd]
cd $::env(SDF_ROOT)
read_sdc $::env(SDF_SDC)
cd $here

# One extraction serves both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SDF_SPEF)
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------

# SDF_OPTIONS adds the writer's own options
set options [expr {[info exists ::env(SDF_OPTIONS)] ? $::env(SDF_OPTIONS) : ""}]
file mkdir $::env(SDF_DIR)
foreach corner {slow fast} {
  set sdf [file join $::env(SDF_DIR) normanby_arb_$corner.sdf]
  write_sdf -scene $corner -divider . -digits 3 {*}$options $sdf.partial
  file rename -force $sdf.partial $sdf
}

# ----------------------------------------------------------------------
# Tree sinks
# ----------------------------------------------------------------------

# Register and RAM clock pins below each pulse gate, traced up through
# the tree's buffers and inverters
proc tree_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set output [$inst getName]/[[$driver getMTerm] getName]
    if {[dict exists $::gate_outputs $output]} {
      set root [dict get $::gate_outputs $output]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set root [tree_root [$iterm getNet]]
        }
      }
    }
  }
  dict set ::roots $net $root
  return $root
}

set block [ord::get_db_block]
set ::roots [dict create]
set ::gate_outputs [dict create]
foreach tree {dfi noc} {
  set gate [$block findInst u_clock_controller_$tree.u_pulse_gate.u_icg]
  if {$gate eq "NULL"} {
    fail "pulse gate of u_clock_controller_$tree not found"
  }
  dict set ::gate_outputs [$gate getName]/GCLK $tree
}

set counts [dict create dfi 0 noc 0]
set partial $::env(SDF_SINKS).partial
set handle [open $partial w]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tree [tree_root $net]
  if {$tree ne ""} {
    puts $handle "$tree\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
    dict incr counts $tree
  }
}
close $handle
dict for {tree count} $counts {
  if {$count == 0} {
    fail "no clock pin below the pulse gate of u_clock_controller_$tree"
  }
  puts "write_sdf: $count sinks below the pulse gate of u_clock_controller_$tree"
}
file rename -force $partial $::env(SDF_SINKS)
