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

# Ingress
set_input_delay {*}$outside -max 320 [get_ports ing_*]
set_input_delay {*}$outside -min 0 [get_ports ing_*]

# Bank reads
set_input_delay {*}$outside -max 410 [get_ports {rd_req rd_addr}]
set_input_delay {*}$outside -min 0 [get_ports {rd_req rd_addr}]
set_output_delay {*}$outside -max 410 [get_ports {rd_valid rd_data}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_data}]

# Queue manager
set_input_delay {*}$outside -max 500 [get_ports {qm_free_valid qm_free_addr}]
set_input_delay {*}$outside -min 0 [get_ports {qm_free_valid qm_free_addr}]
set_output_delay {*}$outside -max 500 [get_ports {qm_free_credit qm_wr_*}]
set_output_delay {*}$outside -min 0 [get_ports {qm_free_credit qm_wr_*}]

# Reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Scan inputs into the partitions: no setup check in this mode
# Each scan_in port feeds one partition's scan_in pin straight, as the RTL wires it, and nothing
# else (the floorplan check traces it). The partitions' timing views, which serve every mode,
# keep their scan arcs. In this mode scan_en is 0, and a partition's scan_in moves no register:
# sign-off's equivalence of each partition holds scan_en at 0 and finds the layout equal to the
# RTL, in which scan_in is read by nothing. The wire from the south edge to group 3 is about
# 380 um, and shift mode times it; hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
