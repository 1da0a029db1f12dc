# Bank SRAMs in flat timing
# The SRAM has a typical view only, so its cells take twice the usual derate at every corner, as
# in the partitions' constraints. The top's constraints leave it out, since the top's own timing
# sees the partitions as macros, so every flat run applies it after them, in both modes.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
set sram_instances [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $sram_cells] == 0 || [llength $sram_instances] == 0} {
    error "SRAM derate: no fakeram_256x128 cell in the libraries or the netlists"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
puts [format "SRAM derate: %d instances, cell delay early 0.90 and late 1.10" [llength $sram_instances]]
