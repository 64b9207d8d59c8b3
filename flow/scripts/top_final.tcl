# Top final database: fill, supply connections, extracted timing at both
# corners and static IR drop on the top's grid

set design $::env(BUILD_DIR)/detail_route.odb
source flow/scripts/top_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Fill, in each flavour in use: the rows carry each flavour's implant, and
# the filler placer wants a filler of the flavour beside each gap (DPL-0050
# otherwise). No decap after routing, whose M1 shapes could break spacing to
# the wires. Fillers have no Liberty view, so they go by master name.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Verilog keeps instances and nets in one name space, and the buffers of
# the top's clock trunk carry their output nets' names, which the netlist
# simulators reject. Such nets get a suffix.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Parasitics. The kit has one set of extraction rules, so both corners read
# the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

set stage final
source flow/scripts/top_report.tcl

# Static IR drop at the slow corner, fed from the bumps over the M9
# straps. Each partition's current is set from its budgeted power, which
# its timing view does not carry.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists ::env(POWER_MW_$master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(POWER_MW_$master) * 1e-3}] \
      -corner slow
  }
}
set_pdnsim_source_settings -bump_dx $::env(BUMP_PITCH) -bump_dy $::env(BUMP_PITCH) \
  -bump_size $::env(BUMP_SIZE)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -voltage_file $reports/final_ir_$net.csv -error_file $reports/final_ir_$net.rpt
}
