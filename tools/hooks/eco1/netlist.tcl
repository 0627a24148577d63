# ECO 1 netlist update

# Let the router's own update pair registers by name and carry only the cones whose function changed
set ::eco1_net_count [update_netlist $::eco1_target]
puts "eco1: update_netlist changed the pins of $::eco1_net_count nets"
