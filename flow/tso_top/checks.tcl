# Stage checks of tso_top that differ from the library's

# check_setup as the library's timing check, but neither a forwarded clock's port nor an
# endpoint that a set_max_delay bounds (a synchronizer's first stage behind an
# asynchronous input) counts as unconstrained, and the spare flops' tied clock pins are left
# out. Ends the stage on a fault.
proc top_check_timing {stage} {
  set report $::flow_reports/$stage.check_setup.rpt
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set text [drop_spare_clock_pins $text]
  set kept {}
  set unconstrained 0
  foreach line [split $text \n] {
    set word [string trim $line]
    if {$word eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $word]} continue
    set skip 0
    foreach pattern $::unchecked_outputs {
      if {[string match $pattern $word]} {
        set skip 1
      }
    }
    set pin [get_pins -quiet $word]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
      set skip 1
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set stream [open $report w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  if {[llength $kept]} {
    puts "stage $stage: timing setup, see [file tail $report]"
    exit 1
  }
}

# The arrival of the core clock's edge at a forwarded clock's port, at the slow corner
proc port_arrival {port} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_ports $port] }
  if {[regexp {\(clk_(?:core|mac\d) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clock arrival at $port"
}

# The mean clock arrival at the top's own registers of a clock, partitions and register
# files aside
proc register_mean {{clock clk_core} {corner slow}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_port* [get_full_name $pin]] || [string match u_rob.* [get_full_name $pin]]} continue
    set time [clock_pin_arrival $pin $corner $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

