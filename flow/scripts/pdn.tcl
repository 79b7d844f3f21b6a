# ----------------------------------------------------------------------
# pdn.tcl: M8/M9 supply grid with straps over the RAMs
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M1 and M2 rails on the rows, joined by stacked vias to M9 straps, which
# are the block's supply pins. M3 to M7 carry only those vias, two cuts
# wide so that they take few signal tracks.
#
# pdngen refuses M8 straps across the rows: a stack from a rail to M9 may
# not pass an M8 strap, so the rails beneath one would be cut off
# (PDN-0179). M8 therefore runs in the ring outside the rows and over the
# RAMs, where it joins the M9 straps into a mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_ring   -grid core -layers {M8 M9} -widths 0.8 -spacings 0.5 -core_offsets 0.7
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0 \
  -extend_to_core_ring

# The cut pitches keep V6 and V8 cuts at the spacing that the ASAP7 rule
# deck wants. pdngen's own pitch is closer and fails only at sign-off.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# RAM grid
# ----------------------------------------------------------------------

# The RAM's supply pins are M4 bars across its width. M5 straps cross every
# bar and reach M8 straps through stacked vias. The M9 pitch is under the
# RAM's width, so each M8 strap meets an M9 strap of its own net.
define_pdn_grid -name ram -macro -cells {fakeregfile_32x46} -voltage_domains CORE -halo 1.0

add_pdn_stripe -grid ram -layer M5 -width 0.312 -spacing 0.688 -pitch 2.0 -offset 0.5
add_pdn_stripe -grid ram -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0

# Each RAM draws about 8.6 mA through these stacks. The M5 straps are
# 0.312 um wide for four columns of cuts, and seven rows keep the M6
# landing at 0.522 um, under the deck's 0.64 um limit on M6 height.
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid ram -layers {M8 M9} -cut_pitch 0.114
