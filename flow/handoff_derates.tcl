# Port figures of the corner with and without the constraints' derates
# write_timing_model sets the derates aside for the clock-to-output of the outputs, so every port is
# timed here twice on the same wires, and scripts/derate_model.py moves those arcs by the difference.
# The setup and hold checks of the inputs come out of the writer derated already. Their figures are
# kept for the view check. Inputs are timed from a zero input delay on each clock and with no
# uncertainty, as the model counts its checks.
set figures_file $out_dir/rybnikon_trk_${corner}_derates.tsv
set data_inputs [all_inputs -no_clocks]
set_clock_uncertainty 0 [all_clocks]

# The model times an input path bounded by set_max_delay as a plain setup check, so the bound is
# lifted here as well.
unset_path_exceptions -setup -from $data_inputs

proc first_end {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends]} { return [lindex $ends 0] }
    return ""
}

proc port_figures {data_inputs} {
    set figures {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set period [get_property $clock period]

        # Late and early arrival at each output from the registers of the clock
        foreach port [all_outputs] {
            foreach edge {rise fall} {
                foreach {figure side} {late max early min} {
                    set end [first_end -from $clock -${edge}_to $port -path_delay $side]
                    if {$end eq ""} continue
                    dict set figures [list [get_name $port] $clock_name $figure $edge] [get_property $end arrival]
                }
            }
        }

        # Setup and hold constraint of each input at the registers of the clock
        foreach other [all_clocks] { unset_input_delay -clock $other $data_inputs }
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $data_inputs {
            foreach edge {rise fall} {
                set end [first_end -${edge}_from $port -to $clock -path_delay max]
                if {$end ne ""} {
                    dict set figures [list [get_name $port] $clock_name setup $edge] [expr {$period - [get_property $end slack]}]
                }
                set end [first_end -${edge}_from $port -to $clock -path_delay min]
                if {$end ne ""} {
                    dict set figures [list [get_name $port] $clock_name hold $edge] [expr {-[get_property $end slack]}]
                }
            }
        }
    }
    return $figures
}

set start [clock seconds]
set derated [port_figures $data_inputs]
unset_timing_derate
set plain [port_figures $data_inputs]

set handle [open $figures_file w]
puts $handle [join {port clock figure edge plain derated} \t]
foreach key [lsort [dict keys $derated]] {
    if {![dict exists $plain $key]} { error "derates: $key is timed only with the derates" }
    puts $handle [format "%s\t%s\t%s\t%s\t%.5f\t%.5f" {*}$key [dict get $plain $key] [dict get $derated $key]]
}
close $handle
if {[dict size $plain] != [dict size $derated]} { error "derates: [dict size $plain] figures without the derates, [dict size $derated] with them" }
puts "derates: [dict size $derated] port figures in [expr {[clock seconds] - $start}] s, $figures_file"
