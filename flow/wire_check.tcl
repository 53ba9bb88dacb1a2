# Signal nets left without wires
proc unwired_nets {block} {
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

proc require_wires {block stage} {
  set unwired [unwired_nets $block]
  if {[llength $unwired] > 0} {
    puts "$stage: [llength $unwired] signal nets without wires, first [lrange $unwired 0 4]"
    error "$stage: [llength $unwired] signal nets left without wires"
  }
  puts "$stage: every signal net has wires"
}

# Markers in a router report
proc marker_count {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# ECO round
# The ECO route's scripts serve both ECO rounds. ECO_STAGE names the round
# (eco, the default, or hold), and with it the databases 6_<round>_grt.odb,
# 6_<round>_held.odb and 6_<round>.odb and the reports <round>_drc.rpt,
# <round>_released.txt and <round>_access.txt.
proc eco_stage {} {
  if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
    return $::env(ECO_STAGE)
  }
  return eco
}
