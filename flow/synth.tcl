# Yosys synthesis of fossano_onu at the slow corner
set top fossano_onu
set build $::env(BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period_ps 941.2

# Cell libraries
# LVT comes first so that flops and the clock cells of the wrappers are LVT.
# RVT stays available to the mapper and to the later power recovery.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}
foreach lib [concat $cell_libs $macro_libs] {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Cells kept from the mapper
# DFFHQx4 has no scan twin, and scan and gate cells come only from the wrappers and the scan script.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}

# Sources
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {[info exists ::env(FEC_SYMBOLS)] && $::env(FEC_SYMBOLS) ne ""} {
  lappend slang_args -G FEC_SYMBOLS=$::env(FEC_SYMBOLS)
}
yosys read_slang {*}$slang_args {*}$::env(RTL_FILES)
yosys setattr -unset init
yosys hierarchy -check -top $top

# Generic synthesis, by module
# synth's coarse stage is written out to drop one pass from its memory step,
# and its fine stage so that every register keeps its own flop.
# proc -norom keeps a case statement as logic. A ROM would take the register
# that addresses it into its read port, as with fcs_q[4:0].
yosys synth -top $top -noabc -run begin:coarse
yosys proc -norom
yosys check
yosys opt_expr
yosys opt_clean

# Register protection
# Flops are marked keep so that opt_merge leaves equal registers apart.
# opt_dff ignores the mark and ties off a register whose next state is
# constant, so opt runs with -noff and opt_dff on its own with -keepdc, which
# counts the unknown power-up value as a state of its own. Neither fsm nor
# memory_dff is run, because both rebuild registers under private names.
set flops {t:$*dff* t:$*dlatch* %u}
yosys setattr -set keep 1 {*}$flops
yosys check
yosys opt -noff
yosys opt_dff -keepdc
yosys wreduce {*}$flops %n
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -noff
yosys opt_dff -keepdc

# Memories
# opt_mem_widen is left out. It rebuilds an array whose ports memory_share has
# joined into fewer, wider words, so the flops of ds_count[4] came out as
# ds_count[1][0..31] and equivalence paired them with the wrong RTL registers.
# The joined ports stay, and the cell count hardly changes.
# opt_mem is left out too. It drops the bits that every write sets to the
# same constant and numbers the others again, so desc_mem[0][29..40] came out
# as desc_mem[0][20..31].
yosys opt_mem_priority
yosys opt_mem_feedback
yosys memory_bmux2rom
yosys memory_share
yosys opt_clean
yosys memory_collect
yosys opt_clean

# Fine synthesis
yosys opt -fast -full -noff
yosys opt_dff -keepdc
yosys memory_map
yosys setattr -set keep 1 {*}$flops
yosys opt -full -noff
yosys opt_dff -keepdc
yosys techmap
yosys opt -fast -noff
yosys opt_dff -keepdc

# Flop names
# Registers are named after the nets they drive inside their own module, so
# flattening gives them their instance path and equivalence and the SDC find them.
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Mapping, by module
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt
yosys setundef -zero
set constraint_file $build/synth/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.9"
close $constraint
yosys abc -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use

# Unread flops
# Flops that nothing reads once the logic is mapped go only here.
yosys setattr -unset keep t:DFF*
yosys opt_clean -purge

# Flat netlist
# Mapped gates have no names of their own, so each one is named after the
# instance path that flatten records, and the floorplan can add up unit areas.
# The list is sorted before numbering, because select lists a module's
# objects in an order that changed between runs of the same inputs, and the
# numbers decide the netlist's order and with it the placement.
yosys flatten -scopename -noscopeinfo
yosys cd $top
set gate 0
foreach path [lsort [split [string trim [yosys tee -q -s result.string select -list a:scopename]] "\n"]] {
  regsub "^$top/" $path "" cell
  set scope [string map {" " .} [rtlil::get_attr -string $top $cell scopename]]
  yosys rename $cell $scope.gate$gate
  incr gate
}
yosys cd
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge

# Assignment buffers
# insbuf numbers its buffers in an order that changed between runs (r32's
# netlist had r29's cells, with 30 of these buffers in another order, and
# placed differently). Each takes a name from the wires it joins, and they are
# numbered in the sorted order of those names.
set assign_buffers {t:BUFx2_ASAP7_75t_L a:scopename %d}
yosys autoname {*}$assign_buffers
yosys cd $top
set buffer 0
foreach path [lsort [split [string trim [yosys tee -q -s result.string select -list {*}$assign_buffers]] "\n"]] {
  regsub "^$top/" $path "" cell
  yosys rename $cell assign_buffer$buffer
  incr buffer
}
yosys cd

# Reports
yosys tee -o $build/reports/synth_check.txt check -mapped
yosys tee -o $build/reports/synth_stat.txt stat {*}$stat_args
yosys check -assert -mapped

yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth/$top.v
