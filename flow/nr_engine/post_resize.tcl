# Setup repair on placement parasitics, ahead of legalization

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_buffer_removal -verbose
