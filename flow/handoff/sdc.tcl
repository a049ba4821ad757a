# Hand-off constraints of one mode

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/handoff/views.tcl
set_thread_count 4

set database $build_dir/6_eco.odb
set source_sdc $::env(SDC_SOURCE)
set out_sdc $::env(SDC_OUT)
set ::clock_tree_built 1
read_db $database
read_level_liberty {slow typ fast}
read_level_parasitics {slow typ fast}

# Read the mode's constraints on the extracted wires of every corner
# The port budgets resolve to the register nearest the mean clock arrival at
# all three corners, and write_sdc records that register by name, so the
# written file needs none of the sign-off procedures. The chip's file is read
# as it stands, without the false path on DSD that the flow adds for its
# two-corner sessions.
source /opt/signoff/sdc.tcl
read_sdc $source_sdc

# Write them back with every object resolved
write_sdc -no_timestamp $out_sdc
puts "sdc: $out_sdc written from $source_sdc on $database"
