# Binnacle-CHE flow constraints

# Select the flow's mode, which is func with scan_en left free
set ::che_sdc_mode flow
source [file join [file dirname [info script]] che_func.sdc]
