# deliberate test bug: a crossbar register placed across the core
# Move one write-data register of the crossbar to the core corner farthest from it, in the placed database
# that the crossbar check reads.

source flow/settings.tcl
read_db $results_dir/4_1_global.odb
set block [ord::get_db_block]
set inst [$block findInst {u_xbar.pin_wdata[487]$_DFF_P_}]
set core [$block getCoreArea]
set box [$inst getBBox]
set x [expr {[$box xMin] - [$core xMin] > [$core xMax] - [$box xMax] ? [$core xMin] : [$core xMax] - [$box getDX]}]
set y [expr {[$box yMin] - [$core yMin] > [$core yMax] - [$box yMax] ? [$core yMin] : [$core yMax] - [$box getDY]}]
puts "fault: [$inst getName] moved from ([$box xMin] [$box yMin]) to ($x $y)"
$inst setLocation $x $y
write_db $results_dir/4_1_global.odb
