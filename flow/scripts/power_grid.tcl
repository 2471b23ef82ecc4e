# Power grid: M1/M2 rails, M8/M9 straps, stacks from M9 down to the rails and to the memories' M4 pins

# reserved M7 tracks first, so that pdngen places its stacks off them
source $::env(YEE_ROOT)/flow/scripts/reserved_tracks.tcl
yee_reserve_tracks M7

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose M9 straps are the block's supply pins
# M9 straps are 0.12 um wide and centred midway between two reserved M7 tracks (every 0.256 um from x = 0.016), so
# a stack down to the rails keeps 52 nm from both. pdngen counts the offset to the strap's centre from the core edge
# at 1.08 um, and the pitch is 42 of those periods.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.120 -spacing 0.136 -pitch $::env(YEE_STRAP_PITCH) \
    -offset $::env(YEE_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
# Each stack's M4 pad sits on the M4 track nearest its rail and blocks only that track. Centred on the rail, it cut
# the tracks on both sides, where half of run 014's M4 markers lay. The M6 pads are narrowed after pdngen
# (power_grid_post.tcl).
# pdngen's default arrays put two V6 cuts 34 nm apart in each stack, where the deck asks 45 nm (4,937 findings of
# V6.S.1-2-3 on run 021's GDS). At a cut pitch of 0.114 um, as on the M8/M9 mesh, every stack level down from V8 has
# one cut, since two no longer fit across the 0.12 um strap, and V8 keeps one cut as well (a pitch of 0.078 gave it
# two cuts 38 nm apart against 57). The stack then has about 14% more resistance; the rails dominate the drop.
add_pdn_connect -grid core -layers {M2 M9} -ongrid {M4} -cut_pitch 0.114

# M8 straps join the M9 straps into a mesh
# They form a grid of their own. In the rails' grid pdngen would take M8 as the layer that the rails must reach
# next, find no M2 to M8 connection and fail on channel repair (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.480 -spacing 0.400 -pitch 10.800 -offset 2.000
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# memories: stacks from the M9 straps above down to their M4 pins
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08} \
    -grid_over_boundary
add_pdn_connect -grid rams -layers {M4 M9} -cut_pitch 0.114

# register files: stacks from the VSS and VDD straps that cross the middle of each (macro_place.tcl), and more
# straps and stacks after pdngen (power_grid_post.tcl)
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.08 1.08 1.08 1.08} \
    -grid_over_boundary
add_pdn_connect -grid regfiles -layers {M4 M9} -cut_pitch 0.114
