# Clock tree stage
source flow/open_corners.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)

# SRAM clock pins stay off the tree builder's list and join the register tree afterwards, so
# that the builder does not put them on a macro tree of their own with its own latency.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $inst [[$pin getNet] getName]
    $pin disconnect
}

source flow/clock_trunk.tcl
source flow/clock_distribution.tcl

# Trees below the taps, and the pixel clock's own
set tree_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets [concat $tap_nets [[[$block findBTerm pix_clk] getNet] getName]]]
if {[info exists ::env(CLOCK_TREE_HOOK)]} { source $::env(CLOCK_TREE_HOOK) }
clock_tree_synthesis {*}$tree_args

# Nets of one clock's ungated tree with their depth, from its root through buffers only
proc buffered_nets {root} {
    set found [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL"} continue
            lappend found $out [expr {$depth + 1}]
            lappend queue $out [expr {$depth + 1}]
        }
    }
    return $found
}

# Nets of the trees below the register taps, where the balance at global route delays them as well
proc below_register_tap {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set name [[$iterm getInst] getName]
        return [expr {![string match clk_trunk_* $name] && (![string match clk_dist_* $name] || [string match *_reg $name])}]
    }
    return 0
}

proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr count }
    }
    return $count
}

proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        lassign [[$iterm getInst] getLocation] dx dy
        return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    return 1e12
}

# SRAM clock pins join the tree two levels above the nearest register leaf, because a read
# takes 7.7 ns of the 9.26 ns period at the slow corner and the capturing registers need the
# SRAM's edge earlier than their own. Nets below a register tap with a free place under the fanout
# limit qualify.
set dbu [$block getDbUnitsPerMicron]
set macro_report [open $reports/macro_clocks.rpt w]
set trees {}
foreach {inst root_name} $macro_clocks {
    if {![dict exists $trees $root_name]} { dict set trees $root_name [buffered_nets [$block findNet $root_name]] }
}
foreach {inst root_name} $macro_clocks {
    set pin [$inst findITerm $macro_clock_pin]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set tree [dict get $trees $root_name]
    set leaf_depth ""
    set leaf_distance 0
    foreach {net depth} $tree {
        if {[register_loads $net] == 0} continue
        set distance [driver_distance $net $px $py]
        if {$leaf_depth eq "" || $distance < $leaf_distance} {
            set leaf_depth $depth
            set leaf_distance $distance
        }
    }
    # The level asked for first, then one nearer the leaves
    set best ""
    foreach level [list [expr {$leaf_depth - $macro_clock_lead}] [expr {$leaf_depth - $macro_clock_lead + 1}]] {
        set best_distance 0
        foreach {net depth} $tree {
            if {$depth != $level} continue
            if {![below_register_tap $net]} continue
            if {[llength [$net getITerms]] > $clock_cluster_size} continue
            set distance [driver_distance $net $px $py]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_depth $depth
                set best_distance $distance
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "no net of the $root_name tree has room for [$inst getName]" }

    # A buffer outside the halo by the pin drives it, so the long branch keeps a sharp edge
    set macro_box [$inst getBBox]
    set halo [expr {round($halo_pin * $dbu)}]
    set by [expr {$py - [$macro_box yMin] < [$macro_box yMax] - $py ? [$macro_box yMin] - $halo - round(4 * $dbu) : [$macro_box yMax] + $halo}]
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_$name]
    set branch [odb::dbNet_create $block clknet_$name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    $pin connect $branch
    $buffer setLocation $px $by
    $buffer setPlacementStatus PLACED
    puts $macro_report [format "%-22s %-32s level %2d of %2d %8.1f um" [$inst getName] [$best getName] \
        $best_depth $leaf_depth [expr {$best_distance / double($dbu)}]]
}
close $macro_report

detailed_placement
global_connect

# Trunk and distribution on double width and spacing, to halve their resistance
create_ndr -name $clock_rule -width $clock_rule_layers -spacing $clock_rule_layers
set ruled_nets [concat clk $distribution_nets $tap_nets]
foreach inst [$block getInsts] {
    if {[string match clk_trunk_buffer_* [$inst getName]]} { lappend ruled_nets [[[$inst findITerm X] getNet] getName] }
}
set ruled_nets [lsort -unique $ruled_nets]
foreach net $ruled_nets { assign_ndr -ndr $clock_rule -net $net }
puts "nets on $clock_rule: [llength $ruled_nets]"

# Constraints again, with the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/cts_before_repair.rpt

# Repair
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
buffer_bare_ports $port_buffer {clk pix_clk}
hold_port_buffers {clk pix_clk}
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/cts_wns.rpt
report_tns -digits 3 >> $reports/cts_wns.rpt
report_worst_slack -min -digits 3 >> $reports/cts_wns.rpt
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
