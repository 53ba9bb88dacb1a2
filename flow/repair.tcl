# Timing repair beside the scan-enable and test-mode trees
# The trees' nets are dont_touch against repair_design, which would chain
# their loads again. repair_timing clones a gate with its input nets and stops
# on ODB-0373 when one of them is dont_touch (r18's clock stage), so the nets
# are opened for it and held again after. Both ports are held by case analysis
# in the flow's constraints, so no path on the trees is timed or buffered.
proc repair_timing_beside_trees {args} {
  set nets [get_nets -quiet {scan_en_*_net test_mode_*_net}]
  if {[llength $nets] > 0} {
    unset_dont_touch $nets
  }
  repair_timing {*}$args
  if {[llength $nets] > 0} {
    set_dont_touch $nets
  }
}
