set period 909
source [file join [file dirname [info script]] common.tcl]

# Scan enable
set scan_enable [constraint_setting SCAN_ENABLE ""]
if {$scan_enable ne ""} {
    # Sign-off's functional mode sets SCAN_ENABLE to 0. The layout flow leaves scan_en
    # free, so that shift paths get hold repair.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered inside the middle stage and keeps a quarter of the period there. The
# other three quarters are the far register's clock to output or setup and the wire between levels.
set across [expr {0.75 * $period}]

# Links from the groups
set_input_delay {*}$outside -max $across [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Links to the groups
set_output_delay {*}$outside -max $across [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Reset
set_input_delay {*}$outside -max $across [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $across [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $across [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Spare ports
# Nothing reads the spare inputs, and the spare outputs are held low. A metal-only fix that
# uses one then finds it timed like any other port between the levels.
set_input_delay {*}$outside -max $across [get_ports spare_in]
set_input_delay {*}$outside -min 0 [get_ports spare_in]
set_output_delay {*}$outside -max $across [get_ports spare_out]
set_output_delay {*}$outside -min 0 [get_ports spare_out]
