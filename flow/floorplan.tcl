# Binnacle-CHE floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_lef $tech_lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $flow_sdc
set_wire_values
set_dont_use $dont_use_cells

# Sum the cell and macro areas of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Report the netlist's utilization of the frozen core
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan on the frozen outline"
puts [format "  standard cells  %7d cells  %9.1f um2" $cell_count $cell_area]
puts [format "  macros                        %9.1f um2" $macro_area]
puts [format "  core %d rows by %d sites = %.3f x %.3f um" $core_rows $core_sites $core_width $core_height]
puts [format "  utilization = %.1f %% (planned %.0f %%)" [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}]]

# Keep the die at 3:2 too, with margins of whole rows and sites
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {$core_margin_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "  die %.3f x %.3f um (%.3f : 1)" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Core edges for macro placement
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# Snap macro corners to the M4 and M5 track pitch, so that the pins sit on tracks
set macro_grid 0.048

proc snap {value {direction round}} {
    global macro_grid
    expr {[tcl::mathfunc::$direction [expr {$value / $macro_grid}]] * $macro_grid}
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Find the macros
set intake0 [find_macro fakeram_256x128 *u_inb0*]
set intake1 [find_macro fakeram_256x128 *u_inb1*]
set kernel_table [find_macro fakeram_256x128 *u_ktab*]
set gram [find_macro fakeram7_128x64 *u_gram*]
set atom_list0 [find_macro fakeram_32x46 *u_alist0*]
set atom_list1 [find_macro fakeram_32x46 *u_alist1*]
set banks {}
foreach name {u_res_a0 u_res_a1 u_res_b0 u_res_b1 u_res_a2 u_res_a3 u_res_b2 u_res_b3} {
    lappend banks [find_macro fakeram_256x64 *${name}*]
}
lassign [macro_size $intake0] wide_width wide_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size $gram] gram_width gram_height
lassign [macro_size $atom_list0] list_width list_height

# Give each logic column the least width whose rows still get taps beside both macros, then share the rest
set pair_width [expr {2 * $wide_width + $channel_width}]
set block_width [expr {2 * (2 * $bank_width + $channel_width)}]
set block_height [expr {2 * $bank_height + $macro_gap}]
set free_width [expr {$core_width - $pair_width - $block_width - $wide_width - $gram_width}]
set least_gap [expr {$min_gap + 2 * $macro_halo}]
set spare_width [expr {$free_width - 3 * $least_gap}]
lassign $gap_shares intake_share lane_share refit_share
set intake_gap [expr {$least_gap + $intake_share * $spare_width}]
set lane_gap [expr {$least_gap + $lane_share * $spare_width}]
set refit_gap [expr {$least_gap + $refit_share * $spare_width}]
puts [format "macro columns: intake pair %.2f, bank block %.2f x %.2f, gaps %.2f %.2f %.2f um" \
    $pair_width $block_width $block_height $intake_gap $lane_gap $refit_gap]
foreach gap [list $intake_gap $lane_gap $refit_gap [expr {($core_height - $block_height) / 2}]] {
    if {$gap < $least_gap} {
        error [format "a gap of %.2f um beside the macros leaves rows under %.1f um" $gap $min_gap]
    }
}

puts "macro placement"

# Place the intake buffer as a face-to-face pair on the west edge
set y [snap [expr {$core_middle - $wide_height / 2}]]
set x [snap $core_left ceil]
put_macro $intake0 $x $y MY
put_macro $intake1 [expr {$x + $wide_width + $channel_width}] $y R0

# Place the residual banks as four face-to-face pairs, two by two
set block_left [snap [expr {$core_left + $pair_width + $intake_gap}]]
set block_bottom [snap [expr {$core_middle - $block_height / 2}]]
set pair_step [expr {2 * $bank_width + $channel_width}]
foreach {west east} $banks column {0 0 1 1} row {0 1 0 1} {
    set x [expr {$block_left + $column * $pair_step}]
    set y [expr {$block_bottom + $row * ($bank_height + $macro_gap)}]
    put_macro $west $x $y MY
    put_macro $east [expr {$x + $bank_width + $channel_width}] $y R0
}
set block_right [expr {$block_left + $block_width}]

# Place the kernel table east of the lanes, facing them
set table_left [snap [expr {$block_right + $lane_gap}]]
put_macro $kernel_table $table_left [snap [expr {$core_middle - $wide_height / 2}]] R0

# Place the atom lists and the Gram store on the east edge, facing the refit logic
set list_left [snap [expr {$core_right - $list_width}] floor]
set list_bottom [snap $core_middle]
put_macro $atom_list0 $list_left $list_bottom R0
put_macro $atom_list1 $list_left [snap [expr {$list_bottom - $list_height - $macro_gap}] floor] R0
set gram_bottom [snap [expr {$list_bottom + $list_height + $min_gap + 2 * $macro_halo}] ceil]
put_macro $gram [snap [expr {$core_right - $gram_width}] floor] $gram_bottom R0

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold the placer to part of each channel, so that its macros' registers and hold buffers find room
set channels {}
lappend channels [list [expr {[snap $core_left ceil] + $wide_width}] [snap [expr {$core_middle - $wide_height / 2}]] $channel_width $wide_height]
foreach column {0 1} {
    set x [expr {$block_left + $column * $pair_step + $bank_width}]
    lappend channels [list $x $block_bottom $channel_width $block_height]
}
foreach channel $channels {
    lassign $channel x y width height
    create_blockage -region [list $x $y [expr {$x + $width}] [expr {$y + $height}]] \
        -max_density $channel_max_density
}

# Keep signals on M7 and below
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place every signal pin where release 1.2 has it. place_pins follows the netlist's connections, so a new
# netlist would move pins that the integration has already taken.
source [file join [file dirname [info script]] pin_placement.tcl]

# Swap the flops for their scan twins
run_hook floorplan_pre_scan
if {[file exists $scan_swap_script]} {
    source $scan_swap_script
} else {
    puts "$scan_swap_script is missing: the netlist keeps plain flops"
}

report_design_area
save_stage 2_floorplan
write_def $results_dir/2_floorplan.def
