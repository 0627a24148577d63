# deliberate test bug: a residual bank loses its clock
# Take one macro clock pin off its net in the final database, so that the clock check finds a pin without
# an arrival that no case analysis explains.

source flow/settings.tcl
read_db $results_dir/8_final.odb
set inst [[ord::get_db_block] findInst u_xbar.u_res_b3.u_macro]
set pin [$inst findITerm clk]
puts "fault: [$inst getName]/clk taken off [[$pin getNet] getName]"
$pin disconnect
write_db $results_dir/8_final.odb
