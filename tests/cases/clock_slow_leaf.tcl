# Bad input of the clock tree check: a tree built in the session, then one leaf buffer of it
# swapped for the weakest delay cell, with a heavy load on its net
clock_tree_synthesis -sink_clustering_size 24
set leaf [lindex [get_cells clkbuf_leaf_*] 0]
replace_cell $leaf HB1xp67_ASAP7_75t_R
set_load 200 [get_nets -of_objects [get_pins [get_full_name $leaf]/Y]]
puts "case: [get_full_name $leaf] slowed"
