# Start of every layout stage: kit, block settings, design and constraints

set_thread_count $::env(THREADS)

set flow_block $::env(FLOW_BLOCK)
set flow_stage $::env(FLOW_STAGE)
set flow_results $::env(FLOW_RESULTS)
set flow_reports $flow_results/reports

source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/checks.tcl
source flow/lib/save.tcl
source flow/lib/scan.tcl
source flow/$flow_block/setup.tcl

# Steps that need commands of the layout tool beyond OpenROAD's call flow_hook, which runs
# the tool's own hook of that name if PNR_HOOKS brings one and returns its result.
proc flow_hook {name args} {
  if {[info commands ::hook_$name] eq ""} {
    return {}
  }
  return [::hook_$name {*}$args]
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Hold repair to the margin. The layout tool's own repair also pads ends that already meet
# the margin, so where its hook exists it keeps to the ends that miss. The kit's delay cells
# serve this repair alone, where one of them takes the place of two to five buffers. They
# stay off the nets between an output port and its own buffer, whose edge a timing view
# carries to the next level. At an input, sign-off takes a delay cell as the port's buffer.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells $::kit_hold_cells]
  unset_dont_use $delay_cells
  set port_nets [port_buffer_nets]
  set_dont_touch $port_nets
  if {[info commands ::hook_hold_repair] ne ""} {
    ::hook_hold_repair $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
  set_dont_use $delay_cells
  unset_dont_touch $port_nets
}

# Nets between an output port and its own buffer
proc port_buffer_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}

# Constraints
# Every query of the SDC is watched while it is read, so that a name that matches nothing
# fails the stage's checks instead of leaving a warning in the log.
proc read_constraints {} {
  set ::flow_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::flow_unmatched [list QUERY {*}$args]
      }
      return $found
    }]
  }

  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }

  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }

  # The flow leaves these inputs free, so that repair buffers their nets and the scan
  # paths are timed at the core period; the sign-off's modes hold them by case analysis.
  foreach port $::flow_free_inputs {
    unset_case_analysis [get_ports $port]
  }

  # Inputs that hold still in every timed mode need only slew and load repair. A loose
  # bound keeps their loads constrained, which the stage checks ask.
  foreach port $::flow_static_inputs {
    set_max_delay $::flow_static_bound -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }

  # Timing against the layout tool's crosstalk estimate, where the tool has it
  flow_hook timing_aim
}

# A stage from the synthesized netlist
proc open_netlist {netlist} {
  read_kit_lef
  read_kit_liberty
  read_verilog $netlist
  link_design $::flow_block
  flow_hook session_settings
  read_constraints
  set_kit_rules
}

# A stage from the database of the one before, at the slow corner or at the corners named.
# Behind the clock tree the constraints wait for the parasitics: see read_constraints_on_tree.
proc open_stage {odb {corners {}}} {
  if {[llength $corners]} {
    read_kit_corners $corners
    read_db $odb
    flow_hook session_settings
    set_kit_rules
    return
  }
  read_kit_liberty
  read_db $odb
  flow_hook session_settings
  read_constraints
  set_kit_rules
}

# Constraints on the built tree. The port delays count from the register nearest the mean
# clock arrival, which the SDC finds once ::clock_tree_built is set, so parasitics must be
# in place before this.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
