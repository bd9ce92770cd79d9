# Top registers that capture a tile output

# The tile's Liberty view gives each output one clock-to-output arc, taken from the late path,
# up to 19 ps later at FF than the routed tile's early path, so hold into these registers
# reads better than it is. The repairs give them extra hold uncertainty.
proc tile_capture_clock_pins {} {
  set tile_outputs [get_pins -of_objects [get_cells {column[*].tile}] -filter "direction == output"]
  set pins {}
  foreach path [find_timing_paths -from $tile_outputs -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne "" && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 977 "No top register captures a tile output."
  }
  utl::info FLW 976 "[llength $pins] top registers capture tile outputs."
  return $pins
}
