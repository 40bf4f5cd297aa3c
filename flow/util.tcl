# Helpers shared by the stages

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc signal_pin_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}

# Ports whose net meets logic without a buffer get one, after any repair that may have taken it
proc buffer_bare_ports {buffer_cell clock_ports} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set cells {}
        foreach iterm [$net getITerms] {
            set wanted [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
            if {[$iterm getIoType] eq $wanted} { lappend cells [[[$iterm getInst] getMaster] getName] }
        }
        if {![llength $cells]} continue
        if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]]} continue
        set name [string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
            -buffer_name port_buffer_$name -net_name port_net_$name
        incr added
    }
    puts "port buffers added: $added"
}

# Clock nets above the leaves: from the clock ports through buffers, inverters and clock gates,
# every net that drives no register or macro clock pin
proc clock_trunk_nets {clock_ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $clock_ports { lappend queue [[$block findBTerm $port] getNet] }
    set trunks {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set out [[$inst findITerm GCLK] getNet]
            } else {
                set leaf 1
                continue
            }
            if {$out ne "NULL"} { lappend queue $out }
        }
        if {!$leaf} { lappend trunks [$net getName] }
    }
    return $trunks
}

# Port buffers keep their size and place, since later repairs would shrink them to the smallest
# buffer that meets their own estimate of the net
proc hold_port_buffers {clock_ports} {
    set block [ord::get_db_block]
    set held {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set wanted [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
        set cells [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne $wanted} continue
            $iterm getInst
        }]
        if {[llength $cells] != 1} continue
        set inst [lindex $cells 0]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend held [$inst getName] }
    }
    if {[llength $held]} { set_dont_touch [get_cells $held] }
    puts "port buffers held: [llength $held]"
}
