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
set files [list rybnikon_trk.lef rybnikon_trk.v rybnikon_trk_pg.v rybnikon_trk_func.sdc rybnikon_trk_shift.sdc]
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

# Layout facts from the DEF, read as text: die, Metal4 tracks, SRAM footprints and every Metal4
# wire, patch and via, each wire by its centre line and each via by its origin
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set tech_text [read_text $tech_lef]
regexp "\nLAYER $reserved_layer\\s.*?\nEND $reserved_layer" $tech_text layer_text
regexp {\n\s*WIDTH\s+([\d.]+)\s*;} $layer_text -> metal4_width
if {![regexp {\n\s*SPACING\s+([\d.]+)\s*;} $layer_text -> metal4_spacing]} {
    regexp {SPACINGTABLE.*?\n\s*WIDTH\s+[\d.]+\s+([\d.]+)} $layer_text -> metal4_spacing
}
set metal4_vias {}
set via_name ""
foreach line [split $tech_text \n] {
    if {[regexp {^(?:VIA|Via)\s+(\S+)} $line -> via_name]} continue
    if {$via_name eq ""} continue
    if {[regexp "^\\s*LAYER\\s+$reserved_layer\\s*;" $line]} { dict set metal4_vias $via_name 1 }
    if {[regexp {^END\s} $line]} { set via_name "" }
}
unset tech_text
set macro_sizes {}
foreach master $macro_masters lef_file $macro_lefs {
    regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read_text $lef_file] -> width height
    dict set macro_sizes $master [list $width $height]
}

set macro_boxes {}
set metal4_use {}
set section ""
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^(VIAS|COMPONENTS|SPECIALNETS|NETS)\s} $line -> section]} {
        set via_pattern "\\y([join [dict keys $metal4_vias] |])\\y"
        continue
    }
    if {[regexp {^END\s+(VIAS|COMPONENTS|SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    switch -- $section {
        "" {
            regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
            regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1
            regexp "^TRACKS\\s+X\\s+(-?\\d+)\\s+DO\\s+(\\d+)\\s+STEP\\s+(\\d+)\\s+LAYER\\s+$reserved_layer\\s" $line -> \
                track_origin track_count track_step
        }
        VIAS {
            if {[regexp {^\s*-\s+(\S+)} $line -> via_name]} { set via_body "" }
            append via_body " $line"
            if {[regexp {;\s*$} $line] && [regexp "\\y$reserved_layer\\y" $via_body]} { dict set metal4_vias $via_name 1 }
        }
        COMPONENTS {
            if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] && [dict exists $macro_sizes $master] &&
                [regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> x y orient]} {
                lassign [dict get $macro_sizes $master] width height
                if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
                lappend macro_boxes [list $x $y [expr {$x + round($width * $def_units)}] [expr {$y + round($height * $def_units)}]]
            }
        }
        NETS - SPECIALNETS {
            if {[string first $reserved_layer $line] < 0 && ![regexp $via_pattern $line]} continue
            set words [regexp -all -inline {\S+} $line]
            set layer ""
            set points {}
            set count [llength $words]
            for {set index 0} {$index < $count} {incr index} {
                set word [lindex $words $index]
                if {$word in {ROUTED FIXED COVER NOSHIELD NEW}} {
                    set layer [lindex $words [incr index]]
                } elseif {$word eq "(" && $layer ne ""} {
                    set x [lindex $words [incr index]]
                    set y [lindex $words [incr index]]
                    if {$x eq "*"} { set x [lindex $points end 0] }
                    if {$y eq "*"} { set y [lindex $points end 1] }
                    lappend points [list $x $y]
                    while {[lindex $words $index] ne ")"} { incr index }
                } elseif {$word eq "RECT"} {
                    lassign [lrange $words $index+2 $index+5] dx1 dy1 dx2 dy2
                    lassign [lindex $points end] x y
                    if {$layer eq $reserved_layer} {
                        lappend metal4_use [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] patch]
                    }
                    incr index 6
                } elseif {[dict exists $metal4_vias $word]} {
                    lassign [lindex $points end] x y
                    lappend metal4_use [list $x $y $x $y via]
                }
            }
            if {$layer eq $reserved_layer} {
                for {set index 1} {$index < [llength $points]} {incr index} {
                    lassign [lindex $points $index-1] xa ya
                    lassign [lindex $points $index] xb yb
                    lappend metal4_use [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] wire]
                }
            }
        }
    }
}
close $handle

set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]
set lef_width 0
set lef_height 0
regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> lef_width lef_height
check [expr {abs($lef_width - $die_width) < 0.001 && abs($lef_height - $die_height) < 0.001}] \
    "LEF size $lef_width x $lef_height um, die $die_width x $die_height um"

# Feed-through tracks in the abstract
# A track is free where no Metal4 obstruction comes within the layer's spacing of a wire on it.
set obstructions {}
set pin_boxes {}
set in_obs 0
set layer ""
foreach line [split $lef \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set layer ""
    } elseif {$layer eq $reserved_layer && [regexp {^\s*(RECT|POLYGON)\s+([^;]*);} $line -> kind numbers]} {
        set xs [lmap {x y} $numbers { expr {round($x * $def_units)} }]
        set ys [lmap {x y} $numbers { expr {round($y * $def_units)} }]
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        if {$in_obs} { lappend obstructions $box } else { lappend pin_boxes $box }
    }
}

set reach [expr {round(($metal4_width / 2 + $metal4_spacing) * $def_units)}]
set gap_margin [expr {round($metal4_spacing * $def_units)}]
set reserved_step [expr {$reserved_every * $track_step}]
set reserved_count [expr {($track_count - 1) / $reserved_every + 1}]

# Reserved tracks that a box comes near, and the y span it takes from each
proc near_tracks {box} {
    global reach gap_margin track_origin reserved_step reserved_count y0 y1
    lassign $box bx1 by1 bx2 by2
    set first [expr {max(0, int(floor(double($bx1 - $reach - $track_origin) / $reserved_step)) + 1)}]
    set last [expr {min($reserved_count - 1, int(ceil(double($bx2 + $reach - $track_origin) / $reserved_step)) - 1)}]
    set found {}
    for {set track $first} {$track <= $last} {incr track} {
        lappend found $track [list [expr {max($y0, $by1 - $gap_margin)}] [expr {min($y1, $by2 + $gap_margin)}]]
    }
    return $found
}

set blocked {}
foreach box $obstructions {
    foreach {track span} [near_tracks $box] { dict lappend blocked $track $span }
}
set allowed {}
foreach box [concat $macro_boxes $pin_boxes] {
    foreach {track span} [near_tracks $box] { dict lappend allowed $track $span }
}
set fully_free 0
set free_beside_macros 0
set closed {}
for {set track 0} {$track < $reserved_count} {incr track} {
    if {![dict exists $blocked $track]} {
        incr fully_free
        continue
    }
    set left_over {}
    foreach span [dict get $blocked $track] {
        lassign $span low high
        foreach cover [lsort -integer -index 0 [expr {[dict exists $allowed $track] ? [dict get $allowed $track] : {}}]] {
            lassign $cover cover_low cover_high
            if {$cover_low > $low} { lappend left_over [list $low [expr {min($high, $cover_low)}]] }
            set low [expr {max($low, $cover_high)}]
            if {$low >= $high} break
        }
        if {$low < $high} { lappend left_over [list $low $high] }
    }
    set left_over [lmap span $left_over { expr {[lindex $span 0] < [lindex $span 1] ? $span : [continue]} }]
    if {[llength $left_over]} {
        set x [expr {($track_origin + $track * $reserved_step) / double($def_units)}]
        lappend closed [format "x %.2f y %.2f-%.2f" $x {*}[lmap value [lindex $left_over 0] { expr {$value / double($def_units)} }]]
    } else {
        incr free_beside_macros
    }
}
check [expr {![llength $closed]}] \
    "LEF leaves the $reserved_count reserved $reserved_layer tracks free, $fully_free over the whole die height and\
     $free_beside_macros apart from the SRAMs, and closes [llength $closed] elsewhere[expr {[llength $closed] ? " ([join [lrange $closed 0 4] {, }])" : ""}]"

# Every Metal4 use of the layout under an obstruction of the gap between reserved tracks that holds it
proc gap_of {x} {
    global track_origin reserved_step
    expr {int(floor(double($x - $track_origin) / $reserved_step)) + 1}
}
set by_gap {}
foreach box [lsort -integer -index 1 $obstructions] {
    for {set gap [gap_of [lindex $box 0]]} {$gap <= [gap_of [lindex $box 2]]} {incr gap} { dict lappend by_gap $gap $box }
}
set open_use {}
set kinds {}
foreach use $metal4_use {
    lassign $use ux1 uy1 ux2 uy2 kind
    dict incr kinds $kind
    set gap [gap_of [expr {($ux1 + $ux2) / 2}]]
    set reached $uy1
    set covered 0
    foreach box [expr {[dict exists $by_gap $gap] ? [dict get $by_gap $gap] : {}}] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 > $ux1 || $bx2 < $ux2 || $by2 < $reached} continue
        if {$by1 > $reached} break
        set reached [expr {max($reached, $by2)}]
        set covered 1
        if {$reached >= $uy2} break
    }
    if {!$covered || $reached < $uy2} {
        lappend open_use [format "%s at (%.2f %.2f)" $kind {*}[lmap value [list $ux1 $uy1] { expr {$value / double($def_units)} }]]
    }
}
check [expr {[llength $metal4_use] > 0 && ![llength $open_use]}] \
    "LEF's [llength $obstructions] $reserved_layer obstructions cover the layout's $reserved_layer use at\
     [join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }] centres, and leave [llength $open_use] open[expr {[llength $open_use] ? " ([join [lrange $open_use 0 4] {, }])" : ""}]"

# Constraints of both modes, with the test controls held as each mode needs
foreach {mode held} {func 0 shift 1} {
    set sdc [read_text $views/rybnikon_trk_$mode.sdc]
    check [expr {[regexp {create_clock -name clk\y} $sdc] && [regexp {create_clock -name pix_clk\y} $sdc]}] \
        "rybnikon_trk_$mode.sdc creates clk and pix_clk"
    check [expr {![regexp {set_driving_cell} $sdc]}] "rybnikon_trk_$mode.sdc has no set_driving_cell"
    set cases [regexp -all -inline {set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\]} $sdc]
    set values [lsort [lmap {line value port} $cases { string cat "$port=$value" }]]
    check [expr {$values eq [list scan_en=$held test_mode=$held]}] "rybnikon_trk_$mode.sdc holds scan_en and test_mode at $held ($values)"
}
unset sdc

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

# Models against the derated flat timing of their own sessions
# Each corner's session timed the ports of its model with and without the constraints' derates on
# the same wires. Read with no input slew and the SDC's 10 fF on each output, as the session had
# them, the model must give the derated figures within the tolerance, which a model without the
# derates misses by 5 % of its clock paths.
set tolerance 0.010
create_clock -name pix_clk -period 37.037 [get_ports pix_clk]
set_propagated_clock [all_clocks]
set_load 0.010 [get_ports [dict keys [dict filter $ports value output]]]

proc model_figure {corner port clock figure edge} {
    set period [get_property [get_clocks $clock] period]
    switch $figure {
        late - early {
            set side [expr {$figure eq "late" ? "max" : "min"}]
            set paths [find_timing_paths -corner $corner -path_delay $side -from [get_clocks $clock] -${edge}_to [get_ports $port]]
        }
        setup - hold {
            set side [expr {$figure eq "setup" ? "max" : "min"}]
            set paths [find_timing_paths -corner $corner -path_delay $side -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        }
    }
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    switch $figure {
        late - early { return [get_property [lindex [get_property $path points] end] arrival] }
        setup { return [expr {$period - [get_property $path slack]}] }
        hold { return [expr {-[get_property $path slack]}] }
    }
}

foreach corner $corners {
    set lib_name rybnikon_trk_$corner
    set figures_file $views/${lib_name}_derates.tsv
    set rows {}
    if {[file exists $figures_file]} {
        set handle [open $figures_file]
        gets $handle
        while {[gets $handle line] >= 0} {
            if {[llength $line] == 6} { lappend rows $line }
        }
        close $handle
    }
    if {![check [expr {[llength $rows] > 0}] "[file tail $figures_file] holds [llength $rows] port figures"]} continue

    # Zero output and input delays on each row's clock, one clock at a time for the inputs
    set found {}
    set timed_inputs [lsort -unique [lmap row $rows { expr {[lindex $row 2] in {setup hold} ? [lindex $row 0] : [continue]} }]]
    foreach clock {clk pix_clk} {
        set outputs [lsort -unique [lmap row $rows { expr {[lindex $row 1] eq $clock && [lindex $row 2] in {late early} ? [lindex $row 0] : [continue]} }]]
        set inputs [lsort -unique [lmap row $rows { expr {[lindex $row 1] eq $clock && [lindex $row 2] in {setup hold} ? [lindex $row 0] : [continue]} }]]
        if {[llength $outputs]} { set_output_delay 0 -clock $clock -add_delay [get_ports $outputs] }
        foreach other {clk pix_clk} { unset_input_delay -clock $other [get_ports $timed_inputs] }
        if {[llength $inputs]} { set_input_delay 0 -clock $clock [get_ports $inputs] }
        foreach row $rows {
            lassign $row port row_clock figure edge plain derated
            if {$row_clock ne $clock} continue
            dict set found $row [model_figure $corner $port $clock $figure $edge]
        }
    }

    foreach kind {late early setup hold} {
        set count 0
        set missing {}
        set worst 0.0
        set worst_row ""
        set plain_gap 0.0
        dict for {row model} $found {
            lassign $row port clock figure edge plain derated
            if {$figure ne $kind} continue
            incr count
            if {$model eq ""} {
                lappend missing "$port $edge"
                continue
            }
            set plain_gap [expr {max($plain_gap, abs($model - $plain))}]
            if {abs($model - $derated) >= abs($worst)} {
                set worst [expr {$model - $derated}]
                set worst_row [format "%s %s %.3f / %.3f" $port $edge $model $derated]
            }
        }
        check [expr {$count > 0 && ![llength $missing] && abs($worst) <= $tolerance}] \
            [format "%s.lib gives the derated %s figure of %d arcs within %.3f ns (worst %+.3f ns, %s model / flat; up to %.3f ns from flat timing without the derates)%s" \
                 $lib_name $kind $count $tolerance $worst $worst_row $plain_gap \
                 [expr {[llength $missing] ? "; not timed in the model: [lrange $missing 0 9]" : ""}]]
    }
}
finish
