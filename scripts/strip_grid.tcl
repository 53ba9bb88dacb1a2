# Copy of a database without the supply grid's shapes from one routing level
# up, for router memory probes only (runs/router_memory.rst); the copy is not
# a legal layout. IN_DB, OUT_DB and FROM_LEVEL (1 takes every grid shape, 5
# those on M5 and above with the vias into M5) come from the environment.
read_db $::env(IN_DB)
set from_level $::env(FROM_LEVEL)
set removed 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} { set via [$box getBlockVia] }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level >= $from_level} {
        odb::dbSBox_destroy $box
        incr removed
      } else {
        incr kept
      }
    }
  }
}
puts "strip_grid: removed $removed grid shapes from routing level $from_level up, kept $kept"
write_db $::env(OUT_DB)
