source [file join [file dirname [info script]] func.sdc]

# The layout flow repairs one mode, so scan_en is freed here to give the shift paths their hold repair.
unset_case_analysis [get_ports scan_en]
