# laypnr's own option and check in the trial metal revision (metal/)

# The strap's route cures antenna violations with metal bridges alone, so
# that it adds no cell
set strap_route_tool_args {-bridge_antennas}

# Opens, dead ends and rings of the whole wiring, by metal alone, as a count
proc wiring_faults {} {
  return [check_wiring]
}
