# The scan check on the top after its clock tree, with the chains walked by leaf again and
# then three faults planted: the first chain cut 100 flops short, a synchronizer's first
# stage moved to the end of the second chain, and another moved before a lockup latch

source flow/lib/setup.tcl
read_kit_lef
read_db $flow_results/4_1_cts.odb
scan_reorder_by_leaf $scan_first_stages

set block [ord::get_db_block]
set chains [scan_chain_trace]

# The first chain ends 100 flops early
lassign [lindex $chains 0] index - - flops
set exit [[$block findInst scan_chain${index}_out] findITerm A]
$exit disconnect
$exit connect [[[lindex $flops end-100] findITerm QN] getNet]
puts "chain $index cut after [[lindex $flops end-100] getName]"

# Takes a first stage out of its chain, the hop to its next flop then starting from the
# net on its scan input, and puts it in front of the pin given
proc move_first_stage {chains pin} {
  foreach chain $chains {
    set flops [lindex $chain 3]
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      if {[scan_is_first_stage $flop $::scan_first_stages]} {
        set hop [$next findITerm SI]
        while {[[$hop getNet] getFirstOutput] ne [$flop findITerm QN]} {
          set hop [lindex [scan_inputs [[[$hop getNet] getFirstOutput] getInst]] 0]
        }
        $hop disconnect
        $hop connect [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect

        set before [$pin getNet]
        $pin disconnect
        [$flop findITerm SI] connect $before
        $pin connect [[$flop findITerm QN] getNet]
        puts "[$flop getName] moved before [[$pin getInst] getName]"
        return
      }
    }
  }
  error "no synchronizer first stage inside a chain"
}

lassign [lindex $chains 1] index
move_first_stage [lrange $chains 2 end] [[$block findInst scan_chain${index}_out] findITerm A]
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_chain*_lockup* [$inst getName]]} {
    lappend latches [$inst getName]
  }
}
set latch [lindex [lsort $latches] 0]
move_first_stage [lrange [scan_chain_trace] 2 end] [[$block findInst $latch] findITerm D]

finish_stage $flow_stage {}
