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
