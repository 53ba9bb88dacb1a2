# Model of onu_mpcp_grants for the proof of grant_soon, written as AIGER for ABC and as
# SMT-LIB for yosys-smtbmc

set build $::env(BUILD)
set name $::env(NAME)

yosys read_slang --top grant_soon_model -G "CHECK=\"$::env(CHECK)\"" --single-unit \
  {*}$::env(RTL_FILES) tests/mutants/grant_soon.sv
yosys select -set unit_checks t:\$check a:src=tests/mutants/* %d
yosys chformal -remove @unit_checks
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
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
yosys simplemap
yosys dffunmap
yosys aigmap
yosys setundef -anyseq
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map $build/$name.aim $build/$name.aig
