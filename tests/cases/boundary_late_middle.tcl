# Bad input of the boundary check: the middle stage's clock root buffer given 150 ps, about
# 100 ps more than its own, so that its registers arrive well after the groups' and the top's
set root [get_cells u_middle/clkbuf_0_clk]
set_assigned_delay -cell -from [get_pins [get_full_name $root]/A] -to [get_pins [get_full_name $root]/Y] 150
puts "case: [get_full_name $root] set to 150 ps"
