# A level's constraints read in a plain Tcl interpreter, each timing command kept as a list of
# words with its object queries unexpanded. The procedure that finds the mean clock arrival is not
# read, and at_mean_arrival answers with a virtual clock instead.
namespace eval constraints_reader {
    variable commands {}
    variable virtual_clock clk_neighbours
    variable references 0
}

proc constraints_reader::read {file settings} {
    variable commands
    variable references
    set commands {}
    set references 0
    set interpreter [interp create]
    foreach {name value} $settings {
        $interpreter eval [list set ::$name $value]
    }
    foreach command {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
            set_case_analysis set_input_delay set_output_delay set_false_path set_multicycle_path
            set_max_delay set_min_delay set_propagated_clock} {
        $interpreter alias $command constraints_reader::keep $command
    }
    foreach query {get_ports get_clocks get_lib_cells get_cells get_pins all_inputs all_outputs} {
        $interpreter alias $query constraints_reader::query $query
    }
    $interpreter alias at_mean_arrival constraints_reader::at_mean_arrival
    $interpreter alias mean_clock_arrival constraints_reader::refuse mean_clock_arrival
    $interpreter eval {rename source ::constraints_reader_source}
    $interpreter alias source constraints_reader::source $interpreter
    $interpreter eval [list ::constraints_reader_source $file]
    interp delete $interpreter
    return $commands
}

proc constraints_reader::source {interpreter file} {
    if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
        return
    }
    $interpreter eval [list ::constraints_reader_source $file]
}

proc constraints_reader::keep {command args} {
    variable commands
    lappend commands [list $command {*}$args]
    return
}

proc constraints_reader::query {query args} {
    return "\[[list $query {*}$args]\]"
}

proc constraints_reader::at_mean_arrival {clock} {
    variable virtual_clock
    variable references
    incr references
    return [list -clock $virtual_clock]
}

proc constraints_reader::refuse {name args} {
    error "constraints_reader: $name has no stand-in"
}

# One command as SDC text: object queries stand as they are, other words are quoted as Tcl needs
proc constraints_reader::text {command} {
    set words {}
    foreach word $command {
        if {[string match {\[*\]} $word]} {
            lappend words $word
        } else {
            lappend words [list $word]
        }
    }
    return [join $words " "]
}
