# Binnacle-CHE placement

source [file join [file dirname [info script]] common.tcl]
open_stage 3_pdn

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density $place_density
report_stage 4_1_global

# Stitch the scan chains by location
set ::scan_chain_file $results_dir/scan_chains.txt
if {[file exists $scan_stitch_script]} {
    source $scan_stitch_script
} else {
    puts "$scan_stitch_script is missing: the chains stay open"
}
save_stage 4_1_global

# Add the spare cell islands after the chains are stitched, so that their flops stay out of the chains
source [file join [file dirname [info script]] spares.tcl]

# Buffer every signal port, so that each one meets a single cell of known drive and load
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then legalize. The fanout limit builds a buffer tree for scan_en, which the
# flow's constraints leave free.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
run_hook place_pre_detail
detailed_placement
improve_placement

# Drop the channel blockages, which only steer the placer and would fail the placement check over the taps
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# Report the placed design
estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
