# Builds one small layout for the layout checks: CASE=name OUT=dir openroad -exit -no_init tests/layout/make_case.tcl
source flow/settings.tcl
source flow/util.tcl
set case $::env(CASE)
set out $::env(OUT)
file mkdir $out

read_liberty [lindex $slow_libs 0]
foreach lib [lrange $slow_libs 1 end] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog tests/layout/mini.v
link_design mini_trk
initialize_floorplan -die_area {0 0 600 200} -core_area {10 10 590 190} -site $site
make_tracks

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc dbu {microns} { expr {5 * round($microns * [[ord::get_db_block] getDbUnitsPerMicron] / 5.0)} }

# Macro above the cell rows
set memory [$block findInst u_mem]
$memory setOrient R0
$memory setLocation [dbu 160] [dbu 60]
$memory setPlacementStatus FIRM

# Reserved Metal4 tracks that the macro's own Metal4 leaves free over its whole height
proc free_reserved_tracks {inst} {
    global reserved_layer reserved_every
    set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
    set half [expr {[$layer getWidth] / 2}]
    set transform [$inst getTransform]
    set shapes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    set spans {}
    foreach shape $shapes {
        if {[$shape getTechLayer] ne $layer} continue
        set xs {}
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
            set point [odb::new_Point $x $y]
            $transform apply $point
            lappend xs [$point getX]
        }
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set box [$inst getBBox]
    set free {}
    set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridX]
    for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
        set x [lindex $tracks $index]
        if {$x - $half < [$box xMin] || $x + $half > [$box xMax]} continue
        set covered 0
        foreach span $spans {
            lassign $span x1 x2
            if {$x + $half > $x1 && $x - $half < $x2} { set covered 1; break }
        }
        if {!$covered} { lappend free $x }
    }
    return $free
}

# Standard cells by row and site
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getOrient] }]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placement {
    u_clk_root {0 20}   u_clk_gate {0 120}  u_clk_west {0 60}  u_clk_east {0 300}
    u_reg0     {1 50}   u_reg3     {1 130}  u_reg2     {1 310}
    u_reg1     {2 72}   u_mix      {2 100}
    u_pix_root {3 20}   u_pix0     {3 40}   u_pix1     {4 40}
}
# u_mix has five signal pins, and u_reg1 (27 sites) ends one site to its left
if {$case eq "padding"} {
    # u_pix1 moved up against the right edge of u_mix (6 sites)
    dict set placement u_pix1 {2 106}
}
dict for {name spot} $placement {
    lassign $spot row index
    lassign [lindex $rows $row] y x orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $index * $site_width}] $y
    $inst setPlacementStatus PLACED
}

# A fill cell in the free site left of u_mix, which the padding rule allows
set fill [odb::dbInst_create $block [$db findMaster sg13g2_fill_1] fill_0]
lassign [lindex $rows 2] y x orient
$fill setOrient $orient
$fill setLocation [expr {$x + 99 * $site_width}] $y
$fill setPlacementStatus PLACED

# Ports: clk on the south edge in Metal2, pix_clk on the west edge in Metal3
place_pin -pin_name clk -layer Metal2 -location {41.28 0.5} -pin_size {0.2 1.0}
place_pin -pin_name pix_clk -layer Metal3 -location {0.5 30.0} -pin_size {1.0 0.2}
set x 60
foreach name {rst_n scan_en enable data_in pixel_in data_out pixel_out} {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {$x + 0.48}] 0.5] -pin_size {0.2 1.0}
    incr x 10
}

# Manufacturability rules, as the flow applies them
source flow/rules.tcl

# Supplies: Metal1 rails on the cell rows
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set metal1 [$tech findLayer Metal1]
    foreach row [lrange $rows 0 5] {
        lassign $row y
        set y [expr {$supply eq "VSS" ? $y : $y + [dbu 3.78]}]
        odb::dbSBox_create $swire $metal1 [dbu 10.08] [expr {$y - [dbu 0.22]}] [dbu 589.92] [expr {$y + [dbu 0.22]}] FOLLOWPIN
    }
}

# Routes
set metal4 [$tech findLayer Metal4]
set half_width [expr {[$metal4 getWidth] / 2}]
set m4_tracks [[$block findTrackGrid $metal4] getGridX]
proc via {name} { [[ord::get_db] getTech] findVia $name }
proc layer {name} { [[ord::get_db] getTech] findLayer $name }

# Centre of the largest shape of a pin, as {x y layer}
proc access_point {term} {
    set best {}
    set area -1
    if {[string match *dbITerm* $term]} {
        foreach shape [$term getGeometries] {
            lassign $shape pin_layer rect
            set size [expr {[$rect dx] * [$rect dy]}]
            if {$size > $area} {
                set area $size
                set best [list [expr {5 * (([$rect xMin] + [$rect xMax]) / 10)}] [expr {5 * (([$rect yMin] + [$rect yMax]) / 10)}] [$pin_layer getName]]
            }
        }
    } else {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                set best [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
            }
        }
    }
    return $best
}

proc free_track {x} {
    global m4_tracks reserved_every
    set best ""
    for {set index 0} {$index < [llength $m4_tracks]} {incr index} {
        if {$index % $reserved_every == 0} continue
        set track [lindex $m4_tracks $index]
        if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    return $best
}

proc pins_of {net} {
    set pins [lmap iterm [$net getITerms] { if {[$iterm getSigType] in {POWER GROUND}} continue; set iterm }]
    concat $pins [$net getBTerms]
}

# Trunk: a via stack at each pin, a Metal4 drop on a free track, and a Metal5 spine
proc route_trunk {encoder net spine_y} {
    set spine {}
    foreach pin [pins_of $net] {
        lassign [access_point $pin] x y pin_layer
        set track [free_track $x]
        $encoder newPath [layer $pin_layer] ROUTED
        $encoder addPoint $x $y
        if {$pin_layer eq "Metal1"} { $encoder addTechVia [via Via1_YY] }
        if {$track != $x} { $encoder addPoint $track $y }
        if {$pin_layer ne "Metal3"} { $encoder addTechVia [via Via2_YY] }
        $encoder addTechVia [via Via3_YY]
        $encoder addPoint $track $spine_y
        $encoder addTechVia [via Via4_YY]
        lappend spine $track
    }
    $encoder newPath [layer Metal5] ROUTED
    $encoder addPoint [tcl::mathfunc::min {*}$spine] $spine_y
    $encoder addPoint [tcl::mathfunc::max {*}$spine] $spine_y
}

# Leaf: a Metal2 drop at each pin and a Metal3 spine
proc route_leaf {encoder net spine_y} {
    set spine {}
    foreach pin [pins_of $net] {
        lassign [access_point $pin] x y pin_layer
        $encoder newPath [layer $pin_layer] ROUTED
        $encoder addPoint $x $y
        if {$pin_layer eq "Metal1"} { $encoder addTechVia [via Via1_YY] }
        $encoder addPoint $x $spine_y
        $encoder addTechVia [via Via2_YY]
        lappend spine $x
    }
    $encoder newPath [layer Metal3] ROUTED
    $encoder addPoint [tcl::mathfunc::min {*}$spine] $spine_y
    $encoder addPoint [tcl::mathfunc::max {*}$spine] $spine_y
}

set routes {
    clk       trunk 8.0
    clk_root  trunk 40.0
    pix_clk   trunk 24.0
    clk_west  leaf  25.0
    clk_east  leaf  28.0
    clk_gated leaf  26.0
    pix_leaf  leaf  27.0
    q0        leaf  29.0
}
if {$case ne "no_wires"} {
    foreach {name kind spine_y} $routes {
        set net [$block findNet $name]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        route_$kind $encoder $net [dbu $spine_y]
        if {$case eq "trunk_metal2" && $name eq "clk_root"} {
            # A 20 um Metal2 detour far from every pin of the net
            $encoder newPath [layer Metal2] ROUTED
            $encoder addPoint [dbu 100.32] [dbu 32.0]
            $encoder addPoint [dbu 100.32] [dbu 52.0]
            # A 3 um Metal3 run over the wide output pin of u_clk_root, too long to be pin access
            $encoder newPath [layer Metal3] ROUTED
            $encoder addPoint [dbu 21.92] [dbu 13.64]
            $encoder addPoint [dbu 24.92] [dbu 13.64]
        }
        if {$case eq "reserved" && $name eq "q0"} {
            # Metal4 on reserved track 100 in the logic area, and on track 400 over the macro
            $encoder newPath [layer Metal2] ROUTED
            $encoder addPoint [lindex $m4_tracks 100] [dbu 29.0]
            $encoder addTechVia [via Via2_YY]
            $encoder addTechVia [via Via3_YY]
            $encoder addPoint [lindex $m4_tracks 100] [dbu 45.0]
            $encoder newPath [layer Metal4] ROUTED
            $encoder addPoint [lindex $m4_tracks 400] [dbu 80.0]
            $encoder addPoint [lindex $m4_tracks 400] [dbu 90.0]
            # A patch drawn from free track 101 that reaches back over reserved track 100
            $encoder newPath [layer Metal4] ROUTED
            $encoder addPoint [lindex $m4_tracks 101] [dbu 50.0]
            $encoder addRect [dbu -0.6] [dbu -0.1] [dbu 0.1] [dbu 0.1]
        }
        if {$case eq "reserved_macro" && $name eq "q0"} {
            # Metal4 over the macro on the first reserved track that its own Metal4 leaves free
            set free [free_reserved_tracks $memory]
            if {![llength $free]} { error "no reserved track is free over u_mem" }
            $encoder newPath [layer Metal4] ROUTED
            $encoder addPoint [lindex $free 0] [dbu 80.0]
            $encoder addPoint [lindex $free 0] [dbu 90.0]
        }
        $encoder end
    }
}
if {$case eq "reserved"} {
    # A supply strap on reserved track 200, and a Via4 whose Metal4 pad reaches track 300
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    set x [lindex $m4_tracks 200]
    odb::dbSBox_create $swire $metal4 [expr {$x - $half_width}] [dbu 11.0] [expr {$x + $half_width}] [dbu 50.0] STRIPE
    set x [expr {[lindex $m4_tracks 300] + [dbu 0.2]}]
    odb::dbSBox_create $swire [via Via4_XX] $x [dbu 40.0] STRIPE
}

# Variants of the netlist
if {$case eq "no_clock"} {
    foreach name {clk pix_clk} { odb::dbBTerm_destroy [$block findBTerm $name] }
}
if {$case eq "no_tree"} {
    # The leaves hang straight on the clock ports
    foreach {leaf port} {clk_west clk clk_east clk clk_gated clk pix_leaf pix_clk} {
        set target [$block findNet $port]
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            $iterm disconnect
            $iterm connect $target
        }
    }
    foreach name {u_clk_root u_clk_west u_clk_east u_clk_gate u_pix_root} { odb::dbInst_destroy [$block findInst $name] }
}

write_def $out/$case.def
if {$case in {clean no_tree}} {
    source flow/rc.tcl
    estimate_parasitics -placement -spef_file $out/$case.spef
}
