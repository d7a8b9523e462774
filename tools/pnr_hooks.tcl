# laypnr's own commands and options, for the layout steps that call flow_hook

# Tree limits that OpenROAD's builder lacks: slew at the register clock pins, and all skew,
# without which laypnr spends skew on timing
proc hook_clock_tree_options {} {
  return [list -max_slew $::clock_max_slew -max_skew $::clock_max_skew]
}

# Settings of every stage's session
# The crosstalk cures go by the aim (below): those that go by timing windows need it.
# Without the aim the tool's own cures buffer every net into or over a hardened block for
# sharper edges: about 4,200 buffers at the top's global route, for noise that sign-off
# does not analyse.
proc hook_session_settings {} {
  set_signoff_parts -reset
  if {[info exists ::flow_timing_aim] && !$::flow_timing_aim} {
    set_signoff_parts -noise_cures 0
  }
}

# Timing against the tool's crosstalk estimate, after the constraints. Steps that set
# ::flow_timing_aim to 0 (timing views, checks) time without it. The port delays are
# budgets in ps, not shares of the period, so they do not grow with it (-ports 0).
proc hook_timing_aim {} {
  if {[info exists ::flow_timing_aim] && !$::flow_timing_aim} {
    set_signoff_aim -off
    set ::flow_aim_on 0
    return
  }
  set_signoff_aim -coupling 2 -ports 0
  set ::flow_aim_on 1
}

# The aim is kept in the database: it is taken off for the write, so that every later
# session opens a database that times as sign-off's tables do, and set again after it.
proc hook_save_begin {} {
  set_signoff_aim -off
}
proc hook_save_end {} {
  if {[info exists ::flow_aim_on] && $::flow_aim_on} {
    hook_timing_aim
  }
}

# The clock tree is built against sign-off's tables, which judge its skew and the port
# registers' window, and the aim comes back for the repairs behind it.
proc hook_tree_begin {} {
  set_signoff_aim -off
}
proc hook_tree_end {} {
  if {[info exists ::flow_aim_on] && $::flow_aim_on} {
    hook_timing_aim
  }
}

# Hold repair. Without -hold_missed_only, repair_timing also pads every end that meets the
# margin narrowly: at the top that put about 9,800 buffers on scan hops that met hold by 10
# to 30 ps, where the ends under the margin took 48.
proc hook_hold_repair {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Setup and hold repair on extracted wires, rerouting and extracting again after each round.
# Hold may take setup slack here: under the estimate a few frame ready registers have
# hardly any window, and the repair otherwise left them short of hold to keep setup.
proc hook_routed_repair {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only -allow_setup_violations] \
    -extract_args [list -ext_model_file $::env(KIT_RC_RULES)]
}

# Slew and capacitance repair on extracted wires, once timing is repaired: one round, no hold
# repair, rerouting and extracting again
proc hook_routed_limits {setup_margin} {
  repair_routed_timing -rounds 1 -skip_hold -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $::env(KIT_RC_RULES)]
}

# Opens, dead ends and loops in the wiring, by metal alone
proc hook_wiring_faults {} {
  return [check_wiring]
}
