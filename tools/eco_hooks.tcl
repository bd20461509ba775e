# Router commands of the functional ECO, beyond OpenROAD's

# After edits of a routed database: places the changed cells, routes the changed
# nets globally and returns a dict with the overflow and the gcell edges over
# capacity. The first call opens the session, global_route -end_incremental closes it.
proc route_edits {} {
  return [follow_edits]
}
