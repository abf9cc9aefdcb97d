# SCAN ENABLE AT THE FLOPS
# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so with scan_en held at its
# port every register behind a gate is left unclocked in shift, and its hold goes unrepaired and its arcs
# drop out of a timing model. Sign-off times those registers. Holding only the scan flops' SE pins selects
# the same shift paths and keeps every gate passing the clock.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
