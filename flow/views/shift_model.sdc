# SCAN ENABLE
# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so with scan_en held at
# its port every register behind a gate is unclocked and the model drops the arcs of the chains through
# them. The model holds only the scan flops' SE pins instead, which selects the same shift paths.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
