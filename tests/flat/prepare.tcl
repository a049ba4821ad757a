# Netlist and nominal parasitics of one level

source flow/common/platform.tcl
set odb $::env(LEVEL_ODB)
read_db $odb

# Write the netlist where the level's flow has not
if {[info exists ::env(NETLIST_OUT)]} {
    write_verilog $::env(NETLIST_OUT)
    puts "prepare: netlist of $odb written to $::env(NETLIST_OUT)"
}

# Extract with the platform's rules, nominal, as the level's flow does
# Each corner's capacitance scale is applied when the levels are stitched.
if {[info exists ::env(SPEF_OUT)]} {
    set rcx_rules $::platform_dir/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(SPEF_OUT)
    puts "prepare: parasitics of $odb written to $::env(SPEF_OUT)"
}
