# Binnacle-CHE power grid

source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M9, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core_grid -layers {M1 M2}

# Keep each rail stack two cuts wide, because every stack blocks the signal layers M3 to M7 beneath it. The
# cut pitch spaces the V6 to V8 cuts as the rules want (pdngen packs them 66 nm apart).
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns $stack_columns \
    -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Keep the macro grid's halo inside the rows' halo, or the first rail beside each macro gets no via stack.
# Draw the M8 straps over the macros only, because M8 runs parallel to the rails and gives them no vias. One
# strap lies over each of the macros' M4 supply lines (0.768 um apart for each net), so that every line gets
# a via stack, and the M9 straps cross them all.
define_pdn_grid -macro -name macro_grid -cells $macro_masters -voltage_domains CORE -starts_with POWER \
    -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid macro_grid -layer M8 -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset $macro_strap_offset
# Cross the macros' M4 lines with M5 straps, and reach M8 from those. A stack straight from M4 to M8 lands on
# the whole length of the parallel M4 line, and drew 16 um of M7 across the vertical layer, against the
# rule's 0.64 um.
add_pdn_stripe -grid macro_grid -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] -offset $macro_m5_offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid macro_grid -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

pdngen -failed_via_report $results_dir/pdn_failed_vias.rpt

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
write_def $results_dir/3_pdn.def
