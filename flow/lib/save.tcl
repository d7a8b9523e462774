# Saving a stage: database, DEF and netlist

# Cells without logic, which the netlist leaves out
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc save_stage {stage} {
  connect_supplies
  flow_hook save_begin
  write_db $::flow_results/$stage.odb
  flow_hook save_end
  write_def $::flow_results/$stage.def
  write_verilog -remove_cells [physical_masters] $::flow_results/$stage.v
}
