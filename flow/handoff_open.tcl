# Opens the final layout for the hand-off views at one corner (CORNER: slow, typ or fast)
source flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out_dir $::env(OUT_DIR)
set work_dir $out_dir/work
file mkdir $out_dir $work_dir

# Corner libraries
switch $corner {
    slow { set corner_libs $slow_libs }
    fast { set corner_libs $fast_libs }
    typ {
        set corner_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach master $macro_masters {
            lappend corner_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
        }
    }
    default { error "CORNER must be slow, typ or fast, not $corner" }
}

# Layout
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_def $::env(IN_DEF)
}
foreach lib $corner_libs { read_liberty $lib }
set_thread_count 2

# Constraints without driving cells
# The views are written from a copy of the functional SDC without set_driving_cell, because
# the model would otherwise fold the slow library's buffer into every arc of every corner.
set source [open $func_sdc]
set sdc_copy $work_dir/rybnikon_trk_func.sdc
set copy [open $sdc_copy w]
set dropped 0
set continued 0
foreach line [split [read $source] \n] {
    if {$continued || [regexp {^\s*set_driving_cell\y} $line]} {
        set continued [regexp {\\\s*$} $line]
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
puts "constraints: $sdc_copy, $dropped set_driving_cell lines dropped"

# PARASITICS=placement gives early views of a placed layout, which has no clock tree yet, so
# its clocks stay ideal. After the tree, port budgets count from the measured mean arrival.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
set ::clock_tree_built [expr {$parasitics ne "placement"}]
read_sdc $sdc_copy
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
