# Abstract and timing model of the routed channel for the top, one corner a session
source flow/setup.tcl
read_db $results/final.odb
set_parasitics
read_spef $results/final.spef

# write_timing_model would count the port driving cell into every arc
set ::rxeq_views 1
read_constraints 1

set corner $::env(CORNER)
set views $results/views
file mkdir $views
write_timing_model -library_name rxeq_channel_$corner $views/rxeq_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rxeq_channel.lef
}

# Mean clock arrival at the channel's registers from its clock pin, which
# the top's clock tree balances against
set file [open $views/rxeq_channel_$corner.insertion w]
puts $file [format %.2f [mean_clock_arrival clk_smp $corner]]
close $file
