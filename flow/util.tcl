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
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
            -buffer_name port_[$bterm getName] -net_name port_[$bterm getName]
        incr added
    }
    puts "port buffers added: $added"
}
