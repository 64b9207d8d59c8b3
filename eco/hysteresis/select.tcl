# Gate netlist of the hysteresis select, mapped as the evaluator's synthesis maps

yosys -import
read_slang eco/hysteresis/select.sv --top rfu_eval_hysteresis_select
hierarchy -check -top rfu_eval_hysteresis_select
synth -flatten -top rfu_eval_hysteresis_select -run :fine
synth -top rfu_eval_hysteresis_select -run fine:check
opt -purge

# Logic at the slow corner, without the evaluator's barred cells
set lib_args {}
foreach lib $::env(SELECT_LIB_FILES) {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1000 {*}$lib_args {*}$dont_use_args
opt_clean -purge

# Mapped netlist and its size
check -assert -mapped
tee -o $::env(BUILD_DIR)/reports/select_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SELECT_NETLIST)
