# Hand-off netlists and abstract

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
set_thread_count 4

set database $build_dir/6_eco.odb
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_db $database

# Write the netlist without and with supplies
# Fill cells are left out of both, as in the flow's own netlists, because
# they hold no devices.
write_verilog -remove_cells $fill_cells $out_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/${top}_pg.v
puts "netlist: $out_dir/$top.v and ${top}_pg.v written from $database"

# Write the abstract where the level has no view of its own
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    puts "netlist: $::env(HANDOFF_LEF) written from $database"
}
