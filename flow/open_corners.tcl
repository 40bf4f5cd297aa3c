# Opens a saved stage with the slow and fast corners, the functional constraints and the flow's settings
source flow/settings.tcl
source flow/util.tcl
define_corners slow fast
read_db $::env(IN_DB)
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# Behind the tree the port budgets count from the mean clock arrival
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $func_sdc
}
source flow/rc.tcl
set_thread_count $threads
set_dont_use $dont_use
source flow/rules.tcl
