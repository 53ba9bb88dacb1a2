# Damaged copy of a placed fossano_onu, which scripts/check_floorplan.py must reject
# openroad -exit tests/cases/floorplan_bad.tcl with GOOD_DB and BAD_DB set
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# One upper bank turned about x, so its clock pin leaves the north edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}

# A UNI pin moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm uni_ds_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set bottom [$box yMin]
set top [expr {[$box yMin] + 24}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 48}] $bottom [$die xMax] $top

# Chain 0's first flop, behind the port buffer, taken over by the clk_rx chain's input
set buffer [[lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0] getInst]
foreach term [[[$buffer findITerm Y] getNet] getITerms] {
  if {[[$term getMTerm] getName] eq "SI"} {
    $term connect [[$block findBTerm "scan_in\[13\]"] getNet]
  }
}

write_db $::env(BAD_DB)
