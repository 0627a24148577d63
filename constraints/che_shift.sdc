# Binnacle-CHE scan shift constraints

# Select shift mode
set ::che_sdc_mode shift
source [file join [file dirname [info script]] che_func.sdc]
