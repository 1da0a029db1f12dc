# Interface ports whose figures the read-back compares, a few of each interface
set interface_ports {
    ingress {ing_valid[0] ing_start[7] ing_end[15] ing_count[79] ing_data[0] ing_data[2047]}
    read {rd_req[0] rd_addr[255] rd_valid[0] rd_valid[31] rd_data[0] rd_data[4095]}
    queue {qm_free_valid[0] qm_free_addr[255] qm_free_credit[31] qm_wr_valid[0] qm_wr_addr[127] qm_wr_drop[15]}
    reset {rst_n}
    scan {scan_en scan_in[0] scan_in[9] scan_out[0] scan_out[9]}
}

# Every port of an interface, for its worst slack
set interface_patterns {
    ingress {ing_*}
    read {rd_*}
    queue {qm_*}
    reset {rst_n}
    scan {scan_*}
}

# Figures of the slice's ports in a timed session: FIGURES gets one line a figure,
# "PORT FIGURE VALUE" in ps, where a figure is
#   setup, hold          the check at an input, counted from the clock edge at clk's pin, with
#                        the clock's uncertainty
#   out_max, out_min     the arrival at an output after the clock edge at clk's pin
#   slack_max, slack_min the slack against the port budget
# one line "INTERFACE worst_slack_max|worst_slack_min VALUE" an interface, and the slacks of
# every port but the clock as "PORT port_slack_max|port_slack_min VALUE" ("none" where no path is timed).
proc port_figures {channel} {
    global interface_ports interface_patterns
    set period [get_property [get_clocks clk] period]
    foreach {interface names} $interface_ports {
        foreach name $names {
            set port [get_ports $name]
            if {$port eq ""} {
                error "ports: no port $name"
            }
            set direction [get_property $port direction]
            foreach side {max min} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
                } else {
                    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
                }
                if {[llength $paths] == 0} {
                    puts $channel "$name slack_$side none"
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                puts $channel [format "%s slack_%s %.2f" $name $side $slack]
                if {$direction eq "input"} {
                    set arrival [port_arrival $port $side]
                    if {$side eq "max"} {
                        puts $channel [format "%s setup %.2f" $name [expr {$period - $slack - $arrival}]]
                    } else {
                        puts $channel [format "%s hold %.2f" $name [expr {$arrival - $slack}]]
                    }
                } else {
                    puts $channel [format "%s out_%s %.2f" $name $side [port_arrival $port $side]]
                }
            }
        }
    }
    foreach {interface pattern} $interface_patterns {
        set inputs [get_ports -quiet $pattern -filter "direction == input"]
        set outputs [get_ports -quiet $pattern -filter "direction == output"]
        foreach side {max min} {
            set paths {}
            if {[llength $inputs] > 0} {
                lappend paths {*}[find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
            }
            if {[llength $outputs] > 0} {
                lappend paths {*}[find_timing_paths -to $outputs -path_delay $side -group_path_count 1]
            }
            set slacks [lmap path $paths {get_property $path slack}]
            if {[llength $slacks] == 0} {
                error "ports: no path at the $interface interface"
            }
            puts $channel [format "%s worst_slack_%s %.2f" $interface $side [tcl::mathfunc::min {*}$slacks]]
        }
    }
}

# The clock port is left out: its slack is that of the paths inside the slice
proc every_port_slack {channel} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        if {[get_full_name $port] in $sources} {
            continue
        }
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                set slack none
            } else {
                set slack [format %.2f $slack]
            }
            puts $channel "[get_full_name $port] port_slack_$side $slack"
        }
    }
}

# Latest or earliest arrival at a port, over its edges
proc port_arrival {port side} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $port arrival_${side}_$edge]
        if {[string is double -strict $value]} {
            lappend times $value
        }
    }
    if {[llength $times] == 0} {
        error "ports: no arrival at [get_full_name $port]"
    }
    return [tcl::mathfunc::$side {*}$times]
}
