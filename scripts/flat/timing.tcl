# Flat setup and hold of the top with its partition copies, one corner and mode
source scripts/flat/load.tcl

# Slack
set limits [dict create setup $::env(FLAT_SETUP_LIMIT_PS) hold $::env(FLAT_HOLD_LIMIT_PS)]
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  if {$wns > 1e-3} {
    fail "no constrained $check paths"
    continue
  }
  note "RESULT ${check}_wns_ps [ps $wns]"
  note "RESULT ${check}_tns_ps [ps $tns]"
  set least [expr {-1 * [dict get $limits $check]}]
  if {[sta::time_sta_ui $wns] < $least} {
    fail "$check slack [ps $wns] ps, below the limit of $least ps"
  }
}

# A register that no rising clock edge reaches is untimed
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![dict size [arrivals $pin]]} {
    incr unclocked
  }
}
note "RESULT unclocked_registers $unclocked"
if {$unclocked} {
  fail "$unclocked register clock pins without a rising clock edge"
}

section "Worst setup endpoints" {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
}
section "Worst setup path" {
  report_checks -path_delay max -fields {slew capacitance fanout input_pin} -digits 1
}
section "Worst hold endpoints" {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
}
section "Worst hold path" {
  report_checks -path_delay min -fields {slew capacitance fanout input_pin} -digits 1
}

# Paths across the partition boundary
# Every partition port is registered inside, so a path through a copy's
# inputs ends in that copy and one through its outputs starts there.
set into {}
set out_of {}
foreach copy [dict keys $copies] {
  set ports [get_pins -quiet $copy/* -filter "direction==input"]
  dict set into $copy [lsearch -all -inline -not -exact $ports [get_pins $copy/clk_core]]
  dict set out_of $copy [get_pins -quiet $copy/* -filter "direction==output"]
}
if {[dict size $copies]} {
  set all_into [concat {*}[dict values $into]]
  set all_out_of [concat {*}[dict values $out_of]]
  foreach {check side} {setup max hold min} {
    section "Worst $check endpoints on paths into the partitions" {
      report_checks -path_delay $side -through $all_into -group_path_count 10 -endpoint_path_count 1 -format end
    }
    section "Worst $check path into the partitions" {
      report_checks -path_delay $side -through $all_into -fields {slew capacitance fanout input_pin} -digits 1
    }
    section "Worst $check endpoints on paths out of the partitions" {
      report_checks -path_delay $side -through $all_out_of -group_path_count 10 -endpoint_path_count 1 -format end
    }
    section "Worst $check path out of the partitions" {
      report_checks -path_delay $side -through $all_out_of -fields {slew capacitance fanout input_pin} -digits 1
    }
  }

  # Each copy: the worst endpoint inside it, and the worst paths through its
  # ports from one search each way. Paths into a copy end in it. Paths out of
  # it are the eight worst at each endpoint of the top, so a copy whose paths
  # are never among those shows none.
  set worst {}
  foreach {check side} {setup max hold min} {
    foreach pin [all_registers -data_pins] {
      if {[regexp {^([^/]+)/} [get_full_name $pin] -> copy] && [dict exists $copies $copy]} {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && (![dict exists $worst $check,ending,$copy] \
              || $slack < [dict get $worst $check,ending,$copy])} {
          dict set worst $check,ending,$copy $slack
        }
      }
    }
    foreach {direction through count point} [list into $all_into 1 endpoint out_of $all_out_of 8 startpoint] {
      foreach path [find_timing_paths -path_delay $side -through $through -group_path_count 100000 \
          -endpoint_path_count $count -slack_max 1e6] {
        if {![regexp {^([^/]+)/} [get_full_name [get_property $path $point]] -> copy]} {
          continue
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $check,$direction,$copy] || $slack < [dict get $worst $check,$direction,$copy]} {
          dict set worst $check,$direction,$copy $slack
        }
      }
    }
  }
  note ""
  note "Worst slack by partition copy, ps"
  note [format "%-8s %-6s %10s %10s %10s" copy check ending into out_of]
  foreach copy [dict keys $copies] {
    foreach check {setup hold} {
      set row {}
      foreach direction {ending into out_of} {
        lappend row [expr {[dict exists $worst $check,$direction,$copy] \
          ? [format %.1f [dict get $worst $check,$direction,$copy]] : "none"}]
      }
      note [format "%-8s %-6s %10s %10s %10s" $copy $check {*}$row]
      note "RESULT ${copy}_${check}_ps [join $row { }]"
    }
  }
}

if {[llength $failures]} {
  note "FLAT FAIL"
  close $report
  exit 1
}
note "FLAT PASS"
close $report
