# Power grid, sized in the specification's power grid section

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, and straps on the signal layers M5 to M7 that leave most of their tracks to routing
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 2.7 -offset 1.0

# M8 and M9 are a third covered by each rail, VDD and VSS alternating. The period divides the bump
# pitch, so that every pad sits alike on the straps. A pad's centre lies halfway between a VDD and a
# VSS strap, and the 16 um pad covers three whole straps of either net. The grid starts with a VSS
# strap, whose centre the offset gives.
set bump_pitch $env(FLOOR_BUMP_PITCH)
set strap_width $env(GRID_TOP_WIDTH)
set strap_pitch [expr {double($bump_pitch) / $env(GRID_TOP_PER_BUMP)}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set first_vss [expr {$bump_pitch / 2.0 + $strap_pitch / 4}]
set m9_offset [expr {fmod($die_x0 + $first_vss - $core_x0, $strap_pitch)}]
set m8_offset [expr {fmod($die_y0 + $first_vss - $core_y0, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart where the rules ask for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories draw two thirds of the power and block M1 to M4, so their M4 pin stripes take twice as
# many M5 and M6 straps as the logic has.
# The macro grid's halo is narrower than the placement halo, so that the core grid keeps its stacks on
# the rails of the first rows beside a memory.
set halo $env(GRID_MACRO_HALO)
define_pdn_grid -name macros -macro -orient {R0 MY} -halo [list $halo $halo $halo $halo] -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.416 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
pdngen
