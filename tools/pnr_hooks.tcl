# Hooks of the layout flow that use the layout tool's own commands
#
# flow/load.tcl sources this file in every stage when PNR_HOOKS names it
# (tools.mk). A stage calls a hook where it is defined, and stops where a
# level's settings ask for one that is not.

# Mend the markers that detailed routing left in a few crowded places, then
# write the report of what is left. Returns the number left.
proc mend_route_markers {drc_report} {
  set left [finish_route]
  puts "finish_route left $left violations"
  detailed_route -check_only -output_drc $drc_report
  return $left
}

# Turn the repairs' buffering against crosstalk on or off. The tool's repairs
# buffer nets into and over hardened blocks for sharper edges, a cure that no
# limit of the project asks for; the setting is kept in the database.
proc set_crosstalk_repair {on} {
  set_signoff_parts -noise_cures [expr {$on ? 1 : 0}]
}

# Options of hold repair that pad only the ends that miss the hold margin.
# Without them the tool also pads ends that meet it narrowly, and put four
# delay cells on each failing end of the top.
proc hold_repair_missed_only_options {} {
  return {-hold_missed_only}
}
