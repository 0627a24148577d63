# Flat timing of named ports

# Read one corner of the routed block with a chosen extraction and the func constraints
source [file join [file dirname [info script]] ../../flow/settings.tcl]
set views $::env(SPLIT_VIEWS)
set code [dict get {ss SS ff FF} $::env(SPLIT_CORNER)]
foreach group $cell_groups {
    foreach vt $vt_names {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]] 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $views/che.odb
read_spef $::env(SPLIT_SPEF)
set ::clock_tree_built 1
read_sdc $views/che_func.sdc
set_propagated_clock [all_clocks]
puts "port split: $code, parasitics $::env(SPLIT_SPEF)"

# Report each port's worst setup and hold path with the constraints' derates, then with none
proc report_ports {title} {
    puts "port split: $title"
    foreach name $::env(SPLIT_PORTS) {
        set port [get_ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        report_checks $side $port -path_delay min_max -format full_clock_expanded -digits 2 -fields {slew cap}
    }
}

report_ports "derated"
foreach delay {cell_delay net_delay} {
    set_timing_derate -early -$delay 1.0
    set_timing_derate -late -$delay 1.0
}
report_ports "nominal"
