# Miter of one unit against its copy with a drawn mutant, written as an AIGER for ABC

set mutant $::env(MUTANT)
set control [expr {[info exists ::env(CONTROL)] && $::env(CONTROL) == 1}]
set aiger $::env(AIGER)

# Names of the selected objects, without their module
proc names {args} {
  set result {}
  foreach line [split [string trim [yosys tee -q -s result.string select -list {*}$args]] "\n"] {
    lappend result [string range $line [expr {[string first / $line] + 1}] end]
  }
  return $result
}

proc only {what expression} {
  set found [names {*}$expression]
  if {[llength $found] != 1} {
    error "expected one $what, found [llength $found]: $found"
  }
  return [lindex $found 0]
}

# Write port of a memory at a constant address, with data from a given wire
proc write_port {memory address data} {
  foreach cell [names w:$data %co1 {t:$memwr_v2} %i] {
    set text [yosys tee -q -s result.string dump $cell]
    if {[string first "MEMID \"\\\\$memory\"" $text] >= 0 && [regexp "connect \\\\ADDR $address\n" $text]} {
      return $cell
    }
  }
  error "no write port of $memory at $address with data from $data"
}

switch $mutant {
  6 { set unit onu_us_report }
  96 { set unit onu_us_bqm }
  107 { set unit onu_us_bqm }
  default { error "no proof is set up for mutant $mutant" }
}

# Unit as the mutant check reads it, with the views of its proof
yosys read_verilog -sv -lib tests/mutants/macros.v
set views [dict get {6 report_view.sv 96 queue_views.sv 107 refresh_views.sv} $mutant]
yosys read_slang --top $unit --single-unit {*}$::env(RTL_FILES) tests/mutants/$views
yosys chformal -assert -remove
yosys chformal -lower
yosys proc
yosys flatten
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys rename $unit gold

# Macros cut out
# Each macro's pins become ports of the unit, its outputs inputs shared by both copies
# and its inputs outputs that the miter compares. Equal pins then give equal contents.
yosys expose -evert {t:fakeram*}

# Views become outputs, so the miter compares them and ABC can use them
yosys expose {w:*_seen}

yosys copy gold mutant
yosys cd mutant

# Mutation
switch $mutant {
  6 {
    # rtl/onu_us_report.sv:169, output Q of event_q's flop, bit 2 inverted
    set cell [only "event_q flop" {w:event_q %ci1 t:$dff %i}]
    yosys mutate -mode [expr {$control ? "const0" : "inv"}] -module mutant -cell $cell -port Q -portbit 2
  }
  96 {
    # rtl/onu_us_bqm.sv:450, the commit term of queue 1 stuck at 1 where it enables the
    # write of commit_first into head_next_q
    set port [write_port head_next_q 1 commit_first]
    set gate [only "enable term" "c:$port %ci1:+\[EN\] %ci1:+\[Y\] %ci1:+\[S\] %ci1:+\[Y\] %ci1:+\[A\] %ci1:+\[Y\] t:\$and %i"]
    only "commit term" "c:$gate %ci1:+\[A\] %ci1:+\[Y\] t:\$logic_and %i w:commit %co1 %i"
    yosys mutate -mode [expr {$control ? "const0" : "const1"}] -module mutant -cell $gate -port A -portbit 0
  }
  107 {
    # rtl/onu_us_bqm.sv:505, the restore term of the queue being refreshed stuck at 1
    # where it marks the head read stale
    set select [only "restore select" {w:restore_queues %co1 t:$bmux %i}]
    set gate [only "stale term" "c:$select %co1:+\[Y\] %co1:+\[B\] t:\$logic_and %i"]
    yosys mutate -mode [expr {$control ? "const0" : "const1"}] -module mutant -cell $gate -port B -portbit 0
  }
}

# The framer assumption stays on the original copy only, which restricts the inputs once.
yosys chformal -assume -remove
yosys cd

# Gated clock
# The queue manager runs on a gated clock and on clk_core. Its flops on clk get an enable
# from a free input, so the proof covers every pattern of the gate.
yosys memory_map
yosys opt_clean
if {$mutant in {96 107}} {
  foreach module {gold mutant} {
    yosys cd $module
    yosys add -input clock_run 1
    set flops [names w:clk %co1 {t:$dff} %i]
    yosys select -set flops w:clk %co1 {t:$dff} %i
    yosys chtype -set {$dffe} @flops
    yosys setparam -set EN_POLARITY 1 @flops
    foreach flop $flops {
      yosys connect -port $flop EN clock_run
    }
    yosys select -assert-none {t:$dff} w:clk_core %co1 %d
    yosys cd
  }
}

# Miter and bit-level model from a start of zeros
yosys miter -equiv -flatten gold mutant miter
yosys hierarchy -top miter
yosys opt -fast
yosys setundef -undriven -zero
yosys setundef -zero
yosys setundef -zero -init
yosys techmap
yosys opt -fast
yosys formalff -clk2ff
yosys simplemap
yosys dffunmap
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $aiger
