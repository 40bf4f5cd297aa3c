# Clock ECO: delay cells ahead of the sinks that lead their clock by more than the window

# Slow corner at sign-off's capacitance
proc read_slow_spef {spef} {
    global slow_cap_scale
    set scaled [file rootname $spef].slow.spef
    set source [open $spef]
    set copy [open $scaled w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $copy "*C_UNIT [expr {$value * $slow_cap_scale}] $unit"
            break
        }
        puts $copy $line
    }
    fcopy $source $copy
    close $source
    close $copy
    read_spef -corner slow $scaled
    file delete $scaled
}

# Edge that follows the source's rising edge. The other edge comes half a period later, whichever
# way the tree turns it, so the earlier of the two is taken.
proc clock_edge {pin {side max}} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $time]} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::min {*}$times
}

# Register and macro clock pins
proc sink_arrivals {clock} {
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set time [clock_edge $pin]
        if {$time ne ""} { lappend arrivals $pin [expr {$time - $rise}] }
    }
    return $arrivals
}

# Report lines
proc clock_note {line} {
    global clock_report
    puts $clock_report $line
    puts "eco clock: $line"
}

proc arrival_summary {arrivals} {
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    set earliest [lindex $ranked 1]
    set latest [lindex $ranked end]
    set first [lmap {pin time} [lrange $ranked 0 5] { format "%s %.3f" [get_full_name $pin] $time }]
    format "%d sinks, earliest %.3f, latest %.3f, skew %.3f ns; first %s" [expr {[llength $ranked] / 2}] \
        $earliest $latest [expr {$latest - $earliest}] [join $first {, }]
}

# Arrivals are read without the constraints' derates, as the clock check reads them, and the
# derates come back from the constraints' own lines for the slack
proc restore_derates {} {
    global func_sdc
    set constraints [open $func_sdc]
    foreach line [split [read $constraints] \n] {
        if {[regexp {^\s*set_timing_derate\y} $line]} { uplevel #0 $line }
    }
    close $constraints
}

# Sinks ahead of the window
extract_parasitics -ext_model_file $extraction_rules
write_spef $out.clock.spef
read_slow_spef $out.clock.spef
read_spef -corner fast $out.clock.spef
file delete $out.clock.spef
unset_timing_derate
set clock_report [open $reports/eco_clock.rpt w]
set early {}
set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
foreach clock $clocks {
    set arrivals [sink_arrivals $clock]
    if {![dict size $arrivals]} continue
    set floor [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $eco_clock_window}]
    clock_note "[get_name $clock] before: [arrival_summary $arrivals], window from [format %.3f $floor] ns"
    dict for {pin time} $arrivals {
        if {$time < $floor} { lappend early $pin $time $floor }
    }
}
# Many early sinks point at the tree's balance rather than at a few pins, so only the earliest get cells
set early_count [expr {[llength $early] / 3}]
set early [lrange [lsort -real -stride 3 -index 1 $early] 0 [expr {3 * $eco_clock_max_cells - 1}]]
if {$early_count > $eco_clock_max_cells} {
    clock_note "$early_count sinks ahead of the window, only the $eco_clock_max_cells earliest get delay cells"
}

# Setup and hold room at each sink
restore_derates
set room {}
foreach {pin time floor} $early {
    set setup ""
    set hold ""
    foreach other [get_pins -of_objects [$pin instance]] {
        set direction [get_property $other direction]
        if {$direction eq "output"} {
            set slack [get_property $other slack_max]
            if {[string is double -strict $slack] && ($setup eq "" || $slack < $setup)} { set setup $slack }
        } elseif {$direction eq "input" && $other ne $pin} {
            set slack [get_property $other slack_min]
            if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} { set hold $slack }
        }
    }
    dict set room $pin [list [expr {$setup eq "" ? 1e9 : $setup - $setup_margin}] [expr {$hold eq "" ? 1e9 : $hold - $hold_margin}]]
}

# Delay cell for each sink
unset_timing_derate
set delay_masters [lmap name $eco_clock_cells { [ord::get_db] findMaster $name }]
set delay_cells {}
set delayed {}
set clock_nets {}
foreach {pin time floor} $early {
    set sink [sta::sta_to_db_pin $pin]
    set pin_name [get_full_name $pin]
    set net [$sink getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "OUTPUT"} continue; set iterm }] 0]
    # A buffer that drives the sink alone stays by the pin and gets the delay on its input, so the
    # edge at an SRAM clock pin stays sharp
    set target $sink
    if {[llength $loads] == 1 && $driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        set target [[$driver getInst] findITerm A]
    }
    set target_inst [$target getInst]
    set name "clock_delay_[regsub -all {[^A-Za-z0-9_]+} [[$sink getInst] getName] _]"
    set cell [odb::dbInst_create $block [lindex $delay_masters 0] $name]
    set cell_net [odb::dbNet_create $block ${name}_net]
    $cell_net setSigType CLOCK
    set parent [$target getNet]
    $target disconnect
    [$cell findITerm A] connect $parent
    [$cell findITerm X] connect $cell_net
    $target connect $cell_net
    $cell setLocation {*}[$target_inst getLocation]
    $cell setPlacementStatus PLACED

    # Delay of each master before routing
    set need [expr {$floor - $time}]
    lassign [dict get $room $pin] setup_room hold_room
    set choice ""
    set fitting ""
    set tried {}
    foreach master $delay_masters {
        $cell swapMaster $master
        set slow [expr {[clock_edge [get_pins $name/X]] - [clock_edge [get_pins $name/A]]}]
        set fast [expr {[clock_edge [get_pins $name/X] min] - [clock_edge [get_pins $name/A] min]}]
        lappend tried [format "%s %.3f/%.3f" [$master getName] $slow $fast]
        if {$slow > $setup_room || $fast > $hold_room || $slow > $need + $eco_clock_window} continue
        if {$fitting eq "" || $slow > [lindex $fitting 1]} { set fitting [list $master $slow $fast] }
        if {$slow >= $need && ($choice eq "" || $slow < [lindex $choice 1])} { set choice [list $master $slow $fast] }
    }
    puts "eco clock: $pin_name, delay cells at slow/fast: [join $tried {, }]"
    if {$choice eq ""} { set choice $fitting }
    if {$choice eq ""} {
        $target disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $cell_net
        $target connect $parent
        clock_note [format "%s at %.3f ns: no delay cell fits (setup room %.3f, hold room %.3f ns)" $pin_name $time $setup_room $hold_room]
        continue
    }
    lassign $choice master slow fast
    $cell swapMaster $master
    clock_note [format "%s at %.3f ns, %.3f ns short: %s (%s) on %s, %.3f ns slow, %.3f ns fast%s" \
        $pin_name $time $need $name [$master getName] "[$target_inst getName]/[[$target getMTerm] getName]" $slow $fast \
        [expr {$slow < $need ? ", the most that setup and hold allow" : ""}]]
    lappend delay_cells $cell $target
    lappend delayed $pin $time
    lappend clock_nets [$parent getName] [$cell_net getName]
}

# Placement and routing
# Each cell goes into the next row with its output over the input it drives. Side by side in one
# row, the trunk net between the two would jog on Metal3.
close [open $reports/eco_clock_drc.rpt w]
if {[llength $delay_cells]} {
    remove_fillers
    global_route -start_incremental
    set held {}
    foreach {cell target} $delay_cells {
        set target_inst [$target getInst]
        set row [next_row $target_inst [$cell getMaster]]
        if {$row eq ""} { error "eco: no free row beside [$target_inst getName] for [$cell getName]" }
        lassign $row y orient
        $cell setOrient $orient
        $cell setLocation [lined_up_x $cell X $target $y] $y
        $cell setPlacementStatus FIRM
        lappend held $cell
    }
    detailed_placement
    foreach cell $held { $cell setPlacementStatus PLACED }
    foreach name $clock_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set trunks [clock_trunk_nets {clk pix_clk}]
    set trunk_nets [lmap name [lsort -unique $clock_nets] { if {$name ni $trunks} continue; set name }]
    if {[info exists ::env(TRUNK_LAYERS_HOOK)]} { source $::env(TRUNK_LAYERS_HOOK) }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/eco_clock_drc.rpt -verbose 1
}
clock_note "delay cells added: [expr {[llength $delay_cells] / 2}]"
close $clock_report

restore_derates
