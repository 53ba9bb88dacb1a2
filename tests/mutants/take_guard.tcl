# Model of the framer and the queue manager for the proof of the take guard, written as
# AIGER for ABC and as SMT-LIB for yosys-smtbmc

set build $::env(BUILD)
set name $::env(NAME)

set sources {tests/mutants/take_guard.sv}
if {$::env(INVARIANTS)} {
  lappend sources tests/mutants/take_invariants.sv
}
set parameters {}
foreach parameter {CHECK CHANGE} {
  lappend parameters -G "$parameter=\"$::env($parameter)\""
}

yosys read_verilog -sv -lib tests/mutants/macros.v
yosys read_slang --top take_guard_model {*}$parameters --single-unit {*}$::env(RTL_FILES) {*}$sources

# The units' own assertions belong to other proofs
yosys select -set unit_checks t:\$check a:src=tests/mutants/* %d
yosys chformal -remove @unit_checks
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean

# Gated clocks
# Every flop of a unit takes the enable of the unit's gate and moves to clk_core, so the
# model covers every pattern of the two gates that the enable flops allow.
foreach {clock enable} {framer_clock framer_enable_q queue_clock queue_enable_q} {
  yosys select -set flops w:$clock %co1 t:\$dff %i
  yosys chtype -set \$dffe @flops
  yosys setparam -set EN_POLARITY 1 @flops
  foreach line [split [string trim [yosys tee -q -s result.string select -list @flops]] "\n"] {
    set flop [string range $line [expr {[string first / $line] + 1}] end]
    yosys connect -port $flop EN $enable
    yosys connect -port $flop CLK clk_core
  }
}
yosys select -assert-none w:framer_clock w:queue_clock %u %co1 t:\$dff t:\$dffe %u %i

# Cut points
# Each listed net loses its driver and takes any value in every cycle. That only adds
# behaviour, so a guard proved on the cut model holds on the units. The descriptor arbiter
# stays, so a refresh read is still granted only while it is asked for. eval_step_q is cut
# as well, which lets an evaluation end after any number of steps and keeps the failures
# of the controls short.
set cuts {
  u_queue.commit_valid u_queue.commit_queue
  u_queue.desc_rsp_valid u_queue.desc_rsp_data u_queue.desc_req_page
  u_queue.walk_req u_queue.freelist_rd_req u_queue.freelist_wr_req u_queue.ing_desc_req
  u_queue.fetch_req_q
  u_framer.eval_fits u_framer.scan_fits_room u_framer.eval_step_q
  u_framer.high_above_q u_framer.high_equal_q u_framer.low_enough_q
  u_framer.stamp_valid u_framer.quiet u_framer.oam_done
  u_framer.entry_write u_framer.consume_done u_framer.job_count_q
  u_framer.parity_due_q u_framer.parity_index_q u_framer.tail_index_q
  u_framer.last_count_q u_framer.at_last_q
  u_framer.u_fit.extra_valid_q u_framer.u_fit.extra_slot_q
}
foreach net $cuts {
  yosys select -assert-count 1 w:$net
  yosys cutpoint w:$net
}
yosys select -set eligible w:u_queue.g_head\[*\].eligible
yosys select -assert-count 8 @eligible
yosys cutpoint @eligible
yosys cutpoint -blackbox
yosys opt_clean

# Bit-level models
yosys chformal -lower
yosys setundef -undriven -anyseq
yosys setundef -anyseq
yosys opt -fast
yosys stat
yosys async2sync
yosys dffunmap
yosys write_smt2 -wires $build/$name.smt2
yosys techmap
yosys setundef -anyseq
yosys opt -fast
yosys formalff -clk2ff
yosys simplemap
yosys dffunmap
yosys aigmap

# The passes above leave a few undefined constants, which take any value as well
yosys setundef -anyseq
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map $build/$name.aim $build/$name.aig
