# Binnacle-CHE layout picture

source [file join [file dirname [info script]] settings.tcl]

set def_file $results_dir/8_final.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
}
set image_file doc/layout.png
if {[info exists ::env(PICTURE_FILE)]} {
    set image_file $::env(PICTURE_FILE)
}
set image_width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set image_width $::env(PICTURE_WIDTH)
}

# Read the technology, cells and layout
read_lef $tech_lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# Drop the supply pins' markers. Each M9 strap is a pin, and their markers drew a band across the picture at
# mid-height that looked like a wide horizontal shape. The straps themselves stay drawn.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Draw the layout. The display controls need the GUI, which failed to write images here, so the picture
# shows every layer.
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -width $image_width -area $::env(PICTURE_AREA) $image_file
} else {
    save_image -width $image_width $image_file
}
puts "wrote $image_file from $def_file"
