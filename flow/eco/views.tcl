# Partitions as macros when the stage patches the top: their Liberty views at the flow's two
# corners, from the released partition or from one patched by the same ECO (VIEWS_PARTITION)
if {$::env(LEVEL) eq "xbar"} {
    foreach partition {port_group middle_stage} {
        set view_dir build/$partition/views
        if {[info exists ::env(VIEWS_$partition)]} {
            set view_dir $::env(VIEWS_$partition)
        }
        read_liberty -corner slow $view_dir/${partition}_slow.lib
        read_liberty -corner fast $view_dir/${partition}_fast.lib
        lappend lef_files $view_dir/$partition.lef
    }
    set signal_layers $top_signal_layers
    set clock_layers $top_clock_layers
}
