# Global route preparation

# Set the routing resources by layer. The ring bits run west to east, so
# horizontal demand on M4 and M6 is twice that on M5. M2 and M3 keep room
# for pin access. M6 has no pins and is the only horizontal layer over the
# register files, so it keeps nothing back.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0

# Delete the congestion reports of an earlier run, because the router
# writes one only where some gcell edge is over capacity
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  file delete $report
}
