# Ludlow functional constraints for the flow's two-corner sessions

# Read the functional constraints, leaving DSD out of repair
# With both corners loaded, the forwarded DSDCLK's latency mixes them (slow
# data against a fast strobe), so its outputs read about 2 ns short of what
# each corner alone gives. The flow leaves them alone, and sign-off judges
# them one corner at a time.
proc read_flow_sdc {} {
    read_sdc $::sdc_func
    set_false_path -to [get_ports {DSD[*]}]
}
