# Buffers of one level by the stage that placed them and the class of their loads
#
# Run once on each stage's database in flow order (CENSUS_STAGE, CENSUS_DIR): each run
# writes the names of the buffers that first appear there to CENSUS_WORK/STAGE.names,
# and the run on the last stage also writes CENSUS_REPORT. Hold buffers are classed by the
# pins that their chain ends on; the others by the name that their step gave them.
# Inverters that a step inserted count as buffers. Spare cells (spare_*) are counted apart,
# as the class spare.

set stages $::env(CENSUS_STAGES)
set stage $::env(CENSUS_STAGE)
set folder $::env(CENSUS_DIR)

# Spare cells are a class of their own, whatever their kind.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_buffer {inst} {
  if {[is_spare $inst]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    return 0
  }
  set name [$master getName]
  if {[string match BUF* $name] || [string match HB* $name]} {
    return 1
  }
  # Inverters that a step put in, in pairs or at a net's far end, count with the buffers;
  # synthesis names its own with a leading underscore or the module path.
  set inst_name [$inst getName]
  return [expr {[string match INV* $name] && ![string match _* $inst_name] && ![string match u_* $inst_name]}]
}

# Kind of buffer, from the name that the step gave it
proc buffer_kind {name} {
  foreach {pattern kind} {
    hold* hold
    clkbuf* clock_tree clk_*trunk* clock_tree *_delay* clock_tree *branch* clock_tree
    test_leg* clock_tree regfile_clock* clock_tree mac*_route* clock_tree
    rebuffer* setup split* setup
    load_slew* slew_and_length wire* slew_and_length max_length* slew_and_length
    input* port output* port port_buffer* port
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# Where a hold chain ends: the class of the first pin past the chain's buffers
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      return memory_inputs
    }
    return partition_pins
  }
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} {
    return scan_hops
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    return register_data
  }
  return logic
}

proc chain_classes {net depth} {
  set classes {}
  if {[llength [$net getBTerms]]} {
    lappend classes ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 60 && [string match hold* [$inst getName]] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend classes {*}[chain_classes [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend classes [load_class $iterm]
    }
  }
  return [lsort -unique $classes]
}

# A chain that starts at a top-level input counts as a port path too
proc chain_source {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return ports
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[string match hold* [$source getName]]} {
          return [chain_source $source]
        }
        if {[[$source getMaster] isBlock]} {
          return [expr {[string match fake* [[$source getMaster] getName]] ? "memory_outputs" : "partition_pins"}]
        }
      }
    }
  }
  return ""
}

# Stage of each buffer
set first_stage {}
foreach earlier [lrange $stages 0 [expr {[lsearch -exact $stages $stage] - 1}]] {
  set names [file join $::env(CENSUS_WORK) $earlier.names]
  if {![file exists $names]} {
    error "missing $names"
  }
  set file [open $names]
  foreach name [split [string trim [read $file]] \n] {
    dict set first_stage $name $earlier
  }
  close $file
}
set database [file join $folder $stage.odb]
if {![file exists $database]} {
  error "missing $database"
}
read_db $database
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] && ![is_spare $inst]} continue
  set name [$inst getName]
  if {![dict exists $first_stage $name]} {
    dict set first_stage $name $stage
    lappend names $name
  }
}
file mkdir [file join $::env(CENSUS_WORK)]
set file [open [file join $::env(CENSUS_WORK) $stage.names] w]
puts $file [join $names \n]
close $file
if {$stage ne [lindex $stages end]} {
  exit
}
set report $::env(CENSUS_REPORT)

# Classes on the last stage's database
set cells 0
set table {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set name [$inst getName]
  if {[is_spare $inst]} {
    dict incr table "spare [dict get $first_stage $name]"
    continue
  }
  if {![is_buffer $inst]} continue
  set kind [buffer_kind $name]
  if {$kind eq "hold"} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set classes [chain_classes $output 0]
    set source [chain_source $inst]
    if {"ports" in $classes || $source eq "ports"} {
      set kind hold/port_paths
    } elseif {"memory_inputs" in $classes} {
      set kind hold/memory_inputs
    } elseif {"partition_pins" in $classes || $source eq "partition_pins"} {
      set kind hold/partition_pins
    } elseif {"scan_hops" in $classes} {
      set kind hold/scan_hops
    } elseif {$source eq "memory_outputs"} {
      set kind hold/memory_outputs
    } elseif {"register_data" in $classes} {
      set kind hold/register_data
    } else {
      set kind hold/other
    }
  }
  dict incr table "$kind [dict get $first_stage $name]"
}

set out [open $report w]
puts $out "# buffers by kind and by the stage that placed them, and the spare cells; written by scripts/buffer_census.tcl"
puts $out "cells $cells"
puts $out [format "%-22s %s %s" kind [join $stages " "] total]
set kinds [lsort -unique [lmap key [dict keys $table] { lindex $key 0 }]]
foreach kind $kinds {
  set row {}
  set total 0
  foreach stage $stages {
    set count [expr {[dict exists $table "$kind $stage"] ? [dict get $table "$kind $stage"] : 0}]
    lappend row $count
    incr total $count
  }
  puts $out [format "%-22s %s %d" $kind [join $row " "] $total]
}
close $out
puts "wrote $report"
