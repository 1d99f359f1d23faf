# ----------------------------------------------------------------------------
# eco_layout.tcl  Router commands of the functional ECO
# ----------------------------------------------------------------------------

# The routed design takes on the signals of a new netlist. Cells and wires
# that still serve stay, the rest go, and new cells get a place near their
# pins that is not yet legal. Returns the count of changed nets.
proc eco_take_netlist {netlist} {
  update_netlist $netlist
}

# Opens an incremental session when called first, then places the changed
# cells and routes the changed nets. With -detailed it also routes them in
# detail and extracts them, with the words for the router that follow.
# Returns a dictionary of overflow, setup, hold and router violations.
proc eco_route_edits {args} {
  if {[lindex $args 0] eq "-detailed"} {
    return [follow_edits -detailed -route_args [lrange $args 1 end]]
  }
  follow_edits
}
