set period 909
source [file join [file dirname [info script]] common.tcl]

# Scan enable
set scan_enable [constraint_setting SCAN_ENABLE ""]
if {$scan_enable ne ""} {
    # Sign-off's functional mode sets SCAN_ENABLE to 0. The layout flow leaves scan_en
    # free, so that shift paths get hold repair.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Bank SRAMs
# The SRAM has a typical view only, so it takes twice the usual derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered inside the group and keeps a quarter of the period there. The other
# three quarters are the far register's clock to output or setup and the wire between levels.
set across [expr {0.75 * $period}]

# Ports at the top's pins
# Ingress and read ports meet a top pin through the top's port buffer and a wire of
# a few um in the edge band, so the group sees the top's pin budget plus 100 ps for
# them. The clock gates of the ingress registers need the rest: their enable comes
# straight from ing_valid and their clock runs ahead of the registers they feed.
set top_share 100
set ingress_outside [expr {320 + $top_share}]
set read_outside [expr {410 + $top_share}]

# Ingress
set_input_delay {*}$outside -max $ingress_outside [get_ports ing_*]
set_input_delay {*}$outside -min 0 [get_ports ing_*]

# Links to and from the middle stage
set_output_delay {*}$outside -max $across [get_ports to_mid_*]
set_output_delay {*}$outside -min 0 [get_ports to_mid_*]
set_input_delay {*}$outside -max $across [get_ports from_mid_*]
set_input_delay {*}$outside -min 0 [get_ports from_mid_*]

# Bank reads
set_input_delay {*}$outside -max $read_outside [get_ports {rd_req rd_addr}]
set_input_delay {*}$outside -min 0 [get_ports {rd_req rd_addr}]
set_output_delay {*}$outside -max $read_outside [get_ports {rd_valid rd_data}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_data}]

# Free addresses and write reports
set_input_delay {*}$outside -max $across [get_ports {free_valid free_addr}]
set_input_delay {*}$outside -min 0 [get_ports {free_valid free_addr}]
set_output_delay {*}$outside -max $across [get_ports {free_credit rep_*}]
set_output_delay {*}$outside -min 0 [get_ports {free_credit rep_*}]

# Enables and reset
set_input_delay {*}$outside -max $across [get_ports {port_enable bank_enable rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {port_enable bank_enable rst_n}]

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
