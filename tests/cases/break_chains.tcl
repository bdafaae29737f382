read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Returns the scan flops of chain K in shift order, following buffers that repair added.
proc chain_flops {block k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[string match BUF* $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        break
      }
    }
    set net $next
  }
  return $flops
}

# BAD INPUT
# In chain SKIP_CHAIN the flop after the hundredth takes its scan data from the ninety-ninth,
# so the chain is one flop short. In chain CUT_CHAIN the fiftieth flop shifts in scan_en.
set flops [chain_flops $block $::env(SKIP_CHAIN)]
set skipped [lindex $flops 99]
set after [lindex $flops 100]
set bypass [[$skipped findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $bypass
puts "chain $::env(SKIP_CHAIN): [llength $flops] flops, [$skipped getName] bypassed"

set flops [chain_flops $block $::env(CUT_CHAIN)]
set cut [lindex $flops 49]
[$cut findITerm SI] disconnect
[$cut findITerm SI] connect [[$block findBTerm scan_en] getNet]
puts "chain $::env(CUT_CHAIN): [llength $flops] flops, [$cut getName] cut"

write_db $::env(FAULT_ODB)
