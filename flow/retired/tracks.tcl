# Retired: no stage of the flow sources this file. Release 1.0 (run 036, commit 8040a76) ran it as the flow's
# MAKE_TRACKS (flow.mk at that commit: MAKE_TRACKS=$(abspath flow/scripts/tracks.tcl)). Its reserved M6 tracks lie
# on none of the kit's M6 tracks, so the flow keeps the kit's grid from commit f095c1e on (reserved_tracks.tcl).
# Kept, unchanged below this header, so that release 1.0 can be read and rebuilt at its commit.
#
# Routing tracks: the kit's, with M6 rebuilt on the row grid

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 gets four tracks in every 0.27 um row instead of a plain 64 nm pitch: one on the rail, where the via stacks of
# the power grid land, and three clear of their pads. Rule (c) keeps the middle one of the three free.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
foreach offset {0.000 0.068 0.135 0.202} {
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $offset -y_pitch 0.270
}
