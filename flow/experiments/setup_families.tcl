# Failing setup endpoints of one database in the functional mode at SS, grouped by the register families of their
# worst path's start and end (bus indices replaced by [*]), with the count and the worst slack of each group.
# Outside the flow. Run 037's record took it on the ECO's database:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk YEE_DESIGN=$PWD/design.json WORK_HOME=$PWD/build/flow \
#       NUM_CORES=2 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R' run \
#       RUN_SCRIPT=$PWD/flow/experiments/setup_families.tcl ECO_ODB=5_4_eco.odb ECO_SPEF=5_4_eco.spef \
#       RUN_LOG_NAME_STEM=setup_families
# and read the lines that start with PATHGROUP from its log.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
proc read_parasitics {spef} { foreach corner $::env(CORNERS) { read_spef -corner $corner $spef } }
unset -nocomplain ::env(YEE_FLOW)
read_parasitics $spef
set ::clock_tree_built 1
source $::env(YEE_ROOT)/flow/constraints/yee_tile_func.sdc
set_propagated_clock [all_clocks]
read_parasitics $spef
# every failing endpoint once, its worst path, up to 400; the count must equal the timer's count of failing
# endpoints, which is taken first, since asking for it after find_timing_paths crashed the timer in get_property
set failing [sta::endpoint_violation_count max]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -slack_max 0]
if {[llength $paths] != $failing} {
    error "[llength $paths] paths for $failing failing endpoints"
}
set count [dict create]
set worst [dict create]
foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    regsub -all {\[[0-9]+\]} $from {[*]} from
    regsub -all {\[[0-9]+\]} $to {[*]} to
    regsub {/[A-Z]+$} $to {} to
    set key "$from -> $to"
    set slack [get_property $path slack]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}
dict for {key paths_in} $count {
    puts [format "PATHGROUP %4d %8.1f %s" $paths_in [dict get $worst $key] $key]
}
puts "setup_families: $failing failing endpoints in [dict size $count] groups"
