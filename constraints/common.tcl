# Settings from sign-off or the layout flow
# A Tcl variable wins over the environment variable of the same name.
proc constraint_setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers and loads
# The flow writes a block's timing views with TIMING_VIEW set to 1. We leave the drivers out
# there, because the view would count the clock driver's delay into every arc.
if {![constraint_setting TIMING_VIEW 0]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
