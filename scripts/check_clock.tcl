# Clock skew and insertion delay of clk and pix_clk on a DEF with its tree: DEF=... SPEF_SLOW=... openroad -exit -no_init scripts/check_clock.tcl
source flow/settings.tcl
set corners {slow typ fast}
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.0}]

# All corners, each in its own session, because latencies from several corners in one session mix
if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner $corners {
        if {[catch {exec -ignorestderr env CORNER=$corner openroad -exit -no_init -threads 2 [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed]} {
        puts "check_clock: failed at [join $failed {, }]"
        exit 1
    }
    set note [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1" ? ", parasitics estimated where no SPEF was given" : ""}]
    puts "check_clock: every corner within [format %.2f $skew_limit] ns skew and [format %.2f $insertion_limit] ns insertion$note"
    exit 0
}

set corner $::env(CORNER)
proc give_up {message} {
    global corner
    puts "FAIL $corner: cannot run, $message"
    exit 2
}

# Inputs of the corner
switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    typ {
        set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach master $macro_masters { lappend libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    }
    default { give_up "no corner named $corner" }
}
set spef_variable SPEF_[string toupper $corner]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $func_sdc}]
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : [info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
foreach {what path} [list DEF $def SDC $sdc] {
    if {$path eq "" || ![file readable $path]} { give_up "no readable $what ($path)" }
}
foreach lib $libs {
    if {![file readable $lib]} { give_up "no Liberty file $lib" }
}
if {$spef ne "" && ![file readable $spef]} { give_up "the SPEF file $spef cannot be read" }
if {$spef eq "" && !$estimate} { give_up "no SPEF given in $spef_variable or SPEF (ESTIMATE=1 estimates from the placement instead)" }

foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "ESTIMATE from the placement, no SPEF"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion and skew are the tree's own delays, as sign-off's clock arrivals give them. The
# constraints' OCV derates belong to the setup and hold checks, so they are taken out here.
unset_timing_derate
sta::find_timing_cmd 1

# Clock network from each port, through tree buffers, inverters and clock gates
set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_*}
set block [ord::get_db_block]
proc trace {port} {
    global block tree_masters
    set sinks {}
    set buffers 0
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set tree 0
            foreach pattern $tree_masters {
                if {[string match $pattern $master]} { set tree 1 }
            }
            if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] ne "CLK"} { set tree 0 }
            if {!$tree} {
                lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $inversions [[$inst getMaster] isBlock]]
                continue
            }
            if {![string match sg13g2_slgcp_* $master]} { incr buffers }
            set step [string match sg13g2_inv_* $master]
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return [list $sinks $buffers]
}

# Setup skew by the timer, for comparison
# report_clock_skew -clocks fails in this OpenSTA on an unset variable, so all clocks are reported
# together and the text is split by clock.
with_output_to_variable skew_report { report_clock_skew -setup -digits 3 }

set label [expr {$spef eq "" ? "$corner (estimate)" : $corner}]
puts "corner $corner: [llength $libs] Liberty files from [file tail [lindex $libs 0]], $parasitics"
set failures 0
foreach name {clk pix_clk} {
    set problems {}
    set bterm [$block findBTerm $name]
    set clock [get_clocks -quiet $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || $clock eq ""} {
        puts "FAIL $label $name: no port, net or clock named $name"
        incr failures
        continue
    }
    lassign [trace $name] sinks buffers
    set rise [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]]

    # Late arrival of the edge that follows the source's rising edge, at every register and macro clock pin
    set arrivals {}
    set others {}
    foreach sink $sinks {
        lassign $sink pin_name inversions macro
        set pin [get_pins $pin_name]
        if {![get_property $pin is_register_clock]} {
            lappend others $pin_name
            continue
        }
        set arrival [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
        if {![string is double -strict $arrival]} {
            lappend problems "$pin_name has no arrival of $name"
            continue
        }
        lappend arrivals [list $pin_name [expr {$arrival - $rise}] $macro]
    }
    set registers [llength [all_registers -clock $clock -clock_pins -edge_triggered]]
    if {$registers != [llength $arrivals]} {
        lappend problems "the timer finds $registers register clock pins on $name, the trace [llength $arrivals]"
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL $label $name: no register or macro clock pin found"
        incr failures
        continue
    }
    if {$buffers == 0} { lappend problems "no clock tree: [llength $arrivals] sinks hang on the port and clock gates without a buffer" }

    set times [lmap entry $arrivals { lindex $entry 1 }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    set register_times [lmap entry $arrivals { if {[lindex $entry 2]} continue; lindex $entry 1 }]
    set macros [expr {[llength $arrivals] - [llength $register_times]}]
    if {$skew > $skew_limit} { lappend problems [format "skew %.3f ns over the limit of %.2f ns" $skew $skew_limit] }
    if {$latest > $insertion_limit} { lappend problems [format "insertion %.3f ns over the limit of %.2f ns" $latest $insertion_limit] }
    set timer_skew "not reported"
    foreach section [lrange [split [string map [list "\nClock " \x01] "\n$skew_report"] \x01] 1 end] {
        if {[lindex $section 0] eq $name && [regexp {(-?[0-9.]+) setup skew} $section -> value]} { set timer_skew $value }
    }

    set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
    puts [format "%s %s %s: %d sinks, %d tree buffers, arrival min %.3f max %.3f mean %.3f ns, skew %.3f ns, insertion %.3f ns (report_clock_skew %s ns)" \
        $verdict $label $name [llength $arrivals] $buffers $earliest $latest $mean $skew $latest $timer_skew]
    if {$macros && [llength $register_times]} {
        puts [format "     %d macro clock pins among them, registers alone span %.3f to %.3f ns" $macros \
            [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
    }
    set ranked [lsort -real -index 1 $arrivals]
    puts "     latest:   [join [lmap entry [lrange [lreverse $ranked] 0 4] { format "%s %.3f" {*}[lrange $entry 0 1] }] {, }]"
    puts "     earliest: [join [lmap entry [lrange $ranked 0 4] { format "%s %.3f" {*}[lrange $entry 0 1] }] {, }]"
    if {[llength $others]} { puts "     [llength $others] loads that are no clock pins, left out: [join [lrange $others 0 4] {, }]" }
    foreach problem $problems { puts "     $problem" }
    if {[llength $problems]} { incr failures }
}
exit [expr {$failures ? 1 : 0}]
