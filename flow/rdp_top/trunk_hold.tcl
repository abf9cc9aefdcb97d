source [file join [file dirname [info script]] trunk_nets.tcl]

# TRUNK HELD
# The detailed router keeps the wires of a net routed before it through its first passes, but later rips
# up any ordinary net near a violation, while it leaves special nets alone. The trunk nets are made special
# for the route, with their wires as special wires, and trunk_release.tcl turns them back into ordinary
# routed nets, which is all that extraction reads.
# Their guides go too: with them on a special net the global router's route check (grt::have_routes)
# crashed in mergeSegments at the start of the detailed route.
foreach net [trunk_nets] {
  hold_net $net
  $net clearGuides
}
