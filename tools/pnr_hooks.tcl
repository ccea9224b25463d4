# Hooks of the layout flow that use the layout tool's own commands
#
# flow/eco.tcl sources this file when PNR_HOOKS names it (tools.mk), and
# calls a hook only where it is defined, so that the flow runs without it.

# Mend the markers that detailed routing left in a few crowded places, then
# write the report of what is left. Returns the number left.
proc mend_route_markers {drc_report} {
  set left [finish_route]
  puts "finish_route left $left violations"
  detailed_route -check_only -output_drc $drc_report
  return $left
}
