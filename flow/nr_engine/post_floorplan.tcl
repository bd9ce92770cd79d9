source [file join [file dirname [info script]] .. common scan.tcl]

scan_swap scan_en

# The swap makes new flops, and an exception loses the pins that it named, so the reset's
# bound to the synchronizer's first stage would stay as a bound on every path from rst_n.
# We drop what is left of it and read the constraints again.
unset_path_exceptions -from [get_ports rst_n]
source $::env(NR_ENGINE_SDC)
