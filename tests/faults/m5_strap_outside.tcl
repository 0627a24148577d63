# deliberate test bug: an M5 power strap outside its macro
# Move one M5 strap of a residual bank 30 um west, into the bank's pin channel, in the final database.

source flow/settings.tcl
read_db $results_dir/8_final.odb
set block [ord::get_db_block]
set macro [[$block findInst u_xbar.u_res_b3.u_macro] getBBox]
set shift [expr {-30 * [$block getDbUnitsPerMicron]}]
set strap NULL
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] >= [$macro xMin] &&
            [$box xMax] <= [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
            set strap $box
            break
        }
    }
    if {$strap ne "NULL"} {
        break
    }
}
odb::dbSBox_create $swire [$strap getTechLayer] [expr {[$strap xMin] + $shift}] [$strap yMin] \
    [expr {[$strap xMax] + $shift}] [$strap yMax] STRIPE
puts "fault: M5 strap of VDD at x [$strap xMin] moved by $shift"
odb::dbSBox_destroy $strap
write_db $results_dir/8_final.odb
