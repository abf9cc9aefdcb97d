# Run by synthesis right after the RTL is read (SYNTH_CANONICALIZE_TCL).
# The core reset's last stage has one copy for each channel and one for the status counters, all fed from
# the synchronizer (architecture, Resets). They are equivalent registers, which synthesis would merge into
# the one register that drove the whole die in runs 013 and 014; the keep attribute holds the five apart.
select -set reset_copies rdp_top/w:core_reset_ch*_n rdp_top/w:core_reset_top_n %u %ci1 {rdp_top/t:$dff} %i
select -assert-count 5 @reset_copies
setattr -set keep 1 @reset_copies
