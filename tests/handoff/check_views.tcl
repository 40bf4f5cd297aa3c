# Holds the hand-off views to the netlist and the layout; run in OpenSTA with VIEWS and DEF set
set views $::env(VIEWS)
set def_file $::env(DEF)
set design rybnikon_trk
set corners {slow typ fast}
set early [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
set passed 0
set failed 0

proc check {ok message} {
    if {$ok} {
        incr ::passed
        puts "pass: $message"
    } else {
        incr ::failed
        puts "FAIL: $message"
    }
    return $ok
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Every bit of every port of the netlist's top module, with its direction
proc netlist_ports {path} {
    set ports [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
            break
        }
    }
    close $handle
    return $ports
}

# Files
set files [list rybnikon_trk.lef rybnikon_trk.v rybnikon_trk_pg.v rybnikon_trk_func.sdc]
foreach corner $corners {
    lappend files rybnikon_trk_$corner.lib
    if {!$early} { lappend files rybnikon_trk_$corner.spef }
}
set missing 0
foreach name $files {
    if {![check [expr {[file exists $views/$name] && [file size $views/$name] > 0}] "$name written"]} {
        incr missing
    }
}
if {$early} { puts "note: early views, so no SPEF is written or checked" }
if {$missing} { finish }

# Netlists
set ports [netlist_ports $views/rybnikon_trk.v]
check [expr {[dict size $ports] > 0}] "rybnikon_trk.v: [dict size $ports] port bits"
check [expr {[dict size [netlist_ports $views/rybnikon_trk_pg.v]] >= [dict size $ports]}] \
    "rybnikon_trk_pg.v has the ports of rybnikon_trk.v"
set netlist [read_text $views/rybnikon_trk.v]
check [expr {![regexp {\ysg13g2_(fill|decap)_\d} $netlist]}] "rybnikon_trk.v holds no fill or decap cells"
unset netlist

# Abstract against the netlist and the die
set lef [read_text $views/rybnikon_trk.lef]
set lef_signals {}
set lef_supplies {}
set pin ""
foreach line [split $lef \n] {
    if {$pin eq ""} {
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        set supply 0
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\y} $line]} {
        set supply 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        if {$supply} { lappend lef_supplies $pin } else { lappend lef_signals $pin }
        set pin ""
    }
}
set absent [lmap name [dict keys $ports] { expr {$name in $lef_signals ? [continue] : $name} }]
set extra [lmap name $lef_signals { expr {[dict exists $ports $name] ? [continue] : $name} }]
check [expr {![llength $absent]}] "LEF has every port of the netlist ([llength $lef_signals] signal pins; missing: [lrange $absent 0 9])"
check [expr {![llength $extra]}] "LEF has no signal pin that the netlist lacks ([lrange $extra 0 9])"
check [expr {"VDD" in $lef_supplies && "VSS" in $lef_supplies}] "LEF has the supply pins VDD and VSS ($lef_supplies)"

set def_head [read_text $def_file]
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def_head -> def_units
regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def_head -> x0 y0 x1 y1
unset def_head
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]
set lef_width 0
set lef_height 0
regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> lef_width lef_height
check [expr {abs($lef_width - $die_width) < 0.001 && abs($lef_height - $die_height) < 0.001}] \
    "LEF size $lef_width x $lef_height um, die $die_width x $die_height um"
unset lef

# Constraints
set sdc [read_text $views/rybnikon_trk_func.sdc]
check [expr {[regexp {create_clock -name clk\y} $sdc] && [regexp {create_clock -name pix_clk\y} $sdc]}] \
    "SDC creates clk and pix_clk"
check [expr {![regexp {set_driving_cell} $sdc]}] "SDC has no set_driving_cell"

# Parasitics
if {!$early} {
    foreach corner $corners {
        set handle [open $views/rybnikon_trk_$corner.spef]
        set head [read $handle 4096]
        close $handle
        check [regexp {\*SPEF\s} $head] "rybnikon_trk_$corner.spef starts with a SPEF header"
    }
}

# Timing models, each read on its own corner
define_corners {*}$corners
foreach corner $corners {
    set lib_name rybnikon_trk_$corner
    set error [catch {read_liberty -corner $corner $views/$lib_name.lib} message]
    if {![check [expr {!$error}] "$lib_name.lib reads in OpenSTA[expr {$error ? ": $message" : ""}]"]} {
        finish
    }
    set names [lmap pin [get_lib_pins -quiet $lib_name/$design/*] { get_name $pin }]
    set bits [lmap name $names { expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name} }]
    set absent [lmap name [dict keys $ports] { expr {$name in $bits ? [continue] : $name} }]
    check [expr {[llength $bits] > 0 && ![llength $absent]}] \
        "$lib_name.lib has every port ([llength $bits] pins; missing: [lrange $absent 0 9])"
    set clocks [lmap pin [get_lib_pins -quiet $lib_name/$design/*] {
        expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}
    }]
    check [expr {"clk" in $clocks && "pix_clk" in $clocks}] "$lib_name.lib has the clocks clk and pix_clk ($clocks)"
}

# Clock-to-output of the stream outputs at each corner
set wrapper $views/work/check_wrapper.v
set handle [open $wrapper w]
puts $handle "module check_wrapper ([join [lsort -unique [lmap name [dict keys $ports] { regsub {\[\d+\]$} $name {} }]] {, }]);"
set declared {}
dict for {name direction} $ports {
    set base [regsub {\[\d+\]$} $name {}]
    if {$base in $declared} continue
    lappend declared $base
    set range ""
    set bits [lsearch -all -inline -glob [dict keys $ports] "$base\\\[*"]
    if {[llength $bits]} {
        set indices [lmap bit $bits { regexp -inline {\d+(?=\]$)} $bit }]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $handle "  $direction $range$base;"
}
puts $handle "  $design u_block ([join [lmap base $declared { string cat ".$base" "($base)" }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design check_wrapper

set period 9.259
create_clock -name clk -period $period [get_ports clk]
set stream_outputs [get_ports {req_ready res_valid res_data[*]}]
set_output_delay 0 -clock clk $stream_outputs
# Propagated, as at the chip top. With an ideal clock OpenSTA takes the model's clock tree
# latency off its arcs, and the routed views then read under half a nanosecond.
set_propagated_clock [all_clocks]

# With no output delay, late arrival is the period less the setup slack and
# early arrival is the hold slack. Each search frees the paths of the one before, so the slack
# is read at once.
proc path_slack {corner side port} {
    set paths [find_timing_paths -corner $corner -path_delay $side -to $port]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set worst {}
foreach port $stream_outputs {
    set name [get_full_name $port]
    foreach corner $corners {
        set setup [path_slack $corner max $port]
        set hold [path_slack $corner min $port]
        if {$setup eq "" || $hold eq ""} {
            dict set worst $name $corner {}
        } else {
            dict set worst $name $corner [list [expr {$period - $setup}] $hold]
        }
    }
}
puts [format "%-14s %22s %22s %22s" "output" "slow max/min (ns)" "typ max/min (ns)" "fast max/min (ns)"]
set untimed {}
set inverted {}
dict for {name times} $worst {
    if {"" in [dict values $times]} {
        lappend untimed $name
        continue
    }
    lassign [dict get $times slow] slow_max slow_min
    lassign [dict get $times typ] typ_max typ_min
    lassign [dict get $times fast] fast_max fast_min
    if {$name in {req_ready res_valid res_data[0] res_data[63]}} {
        puts [format "%-14s %10.3f / %-9.3f %10.3f / %-9.3f %10.3f / %-9.3f" $name \
                  $slow_max $slow_min $typ_max $typ_min $fast_max $fast_min]
    }
    if {!($fast_max < $slow_max && $fast_min < $slow_min)} { lappend inverted $name }
}
# The result word's bits 43:41 and 63:58 are tied to zero, so only those have no arc.
set constant {}
foreach bit {41 42 43 58 59 60 61 62 63} { lappend constant "res_data\[$bit\]" }
check [expr {[lsort $untimed] eq [lsort $constant]}] \
    "every stream output but the [llength $constant] zero bits of res_data has a clock-to-output arc at every corner (untimed: $untimed)"
check [expr {![llength $inverted]}] \
    "fast clock-to-output below slow on all [expr {[dict size $worst] - [llength $untimed]}] timed stream outputs ([lrange $inverted 0 9])"
finish
