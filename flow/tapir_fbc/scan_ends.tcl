# Chain ends away from synchronizer first stages
# The stitching after the clock tree orders each chain by place and leaf
# clock net, and it can leave a synchronizer's first stage at the end of a
# chain. The crossing check fails such a chain, since the stage would then
# drive the scan output. In run top-11's trial with the writeback encoder in
# the north-east (build/v11a), chain 35 ended on
# u_reg_front.u_irq_sync.first_stage. Each such last flop moves to the head
# of its chain, where the scan input drives it, and the chain report
# (scan_chains.tsv) follows. Sourced by clock.tcl after the stitching, before
# any buffer goes on a chain's nets.

proc scan_chain_flops {port} {
  set flops {}
  set net [port_net "scan_in\[$port\]"]
  set seen [dict create]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $flops
}

proc scan_chain_end_repair {ports report} {
  set moved {}
  foreach port $ports {
    set flops [scan_chain_flops $port]
    set count [llength $flops]
    set turns 0
    while {$count > 1 && [string match *first_stage* [[lindex $flops end] getName]]} {
      if {[incr turns] > $count} {
        utl::error FLW 912 "Chain $port has only synchronizer first stages at its end."
      }
      set last [lindex $flops end]
      set first [lindex $flops 0]
      lassign [scan_out_tie "scan_out\[$port\]"] load tie
      set last_output [[$last findITerm QN] getNet]
      if {[$load getNet] ne $last_output} {
        utl::error FLW 913 "Chain $port: the scan output is not on [$last getName]'s output."
      }
      set before [[$last findITerm SI] getNet]
      $load disconnect
      $load connect $before
      [$last findITerm SI] disconnect
      [$last findITerm SI] connect [port_net "scan_in\[$port\]"]
      [$first findITerm SI] disconnect
      [$first findITerm SI] connect $last_output
      set flops [concat [list $last] [lrange $flops 0 end-1]]
      lappend moved $port [$last getName]
      utl::info FLW 914 "Chain $port: [$last getName] moved from the end to the head."
    }
  }
  if {[llength $moved] == 0} {
    return
  }

  # The chain report in the new order
  set in [open $report r]
  set header [gets $in]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set rows [dict create]
  foreach line $lines {
    lassign [split $line "\t"] port position clock inst
    dict lappend rows $port [list $position $clock $inst]
  }
  foreach {port name} $moved {
    set chain [lsort -integer -index 0 [dict get $rows $port]]
    set index [lsearch -exact -index 2 $chain $name]
    set chain [concat [list [lindex $chain $index]] [lreplace $chain $index $index]]
    dict set rows $port $chain
  }
  set out [open $report w]
  puts $out $header
  dict for {port chain} $rows {
    set position 0
    foreach row $chain {
      puts $out [format "%d\t%d\t%s\t%s" $port [incr position] [lindex $row 1] [lindex $row 2]]
    }
  }
  close $out
}
