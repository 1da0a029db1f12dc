# Partitions as macros: their abstracts, and their Liberty views at the flow's two corners
foreach partition {port_group middle_stage} {
    set view_dir [file join [file dirname $build_dir] $partition views]
    read_lef $view_dir/$partition.lef
    lappend lef_files $view_dir/$partition.lef
    read_liberty -corner slow $view_dir/${partition}_slow.lib
    read_liberty -corner fast $view_dir/${partition}_fast.lib
}

# The top's signals reach M7
set signal_layers $top_signal_layers
set clock_layers $top_clock_layers
