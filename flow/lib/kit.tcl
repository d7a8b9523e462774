# ASAP7 views and names for the layout stages

set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_R
set kit_buffer BUFx4_ASAP7_75t_R
set kit_hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set kit_tracks $::env(KIT_PLATFORM)/openRoad/make_tracks.tcl
# Each threshold flavour has its own implant, so a gap takes fill of its neighbours' flavour.
set kit_fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend kit_fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Technology, cells and macros
proc read_kit_lef {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
  }
}

# Slow corner, cells first
proc read_kit_liberty {} {
  foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty $lib
  }
}

# Several corners, named slow, typical and fast after their library lists
proc read_kit_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(KIT_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values of the platform, and the cells no step may choose
proc set_kit_rules {} {
  source $::env(KIT_PLATFORM)/setRC.tcl
  set_dont_use $::env(KIT_DONT_USE)
}

# Supply pins of every cell onto VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
