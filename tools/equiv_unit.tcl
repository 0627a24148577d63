# Unit synthesis for the equivalence check

lassign $argv top out_dir read_options
set rtl_files [lrange $argv 3 end]

# Pass the unit's parameters and boxes to every read of the RTL
rename read_rtl read_rtl_plain
proc read_rtl {args} {
    global read_options
    read_rtl_plain {*}$read_options {*}$args
}

set argv [list $top $out_dir - {*}$rtl_files]
source [file join [file dirname [info script]] synth.tcl]
