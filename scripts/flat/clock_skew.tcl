# Clock insertion delay and skew of the top's registers and of each partition
# copy, from the top's clock ports, at one corner
source scripts/flat/load.tcl

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers and SRAMs by level
set groups {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner $design
  regexp {^([^/]+)/} $name -> owner
  if {![dict exists $copies $owner]} {
    set owner $design
  }
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    append owner " SRAMs"
  }
  set times [arrivals $pin]
  if {![dict size $times]} {
    lappend unclocked $name
    continue
  }
  dict for {clock sides} $times {
    dict lappend groups [list $clock $owner] $sides
  }
}
foreach name [lrange $unclocked 0 19] {
  note "unclocked $name"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a propagated clock"
}

note ""
note "Insertion delay of the rising edge in ps; skew is the latest late arrival less the earliest early one"
foreach clock $::env(FLAT_CLOCKS) {
  set levels {}
  dict for {key pins} $groups {
    if {[lindex $key 0] eq $clock} {
      dict set levels [lindex $key 1] $pins
    }
  }
  if {![dict size $levels]} {
    fail "clock $clock reaches no register"
    continue
  }
  note ""
  note [format "%-8s %-22s %9s %8s %8s %8s %8s %12s" clock level registers min mean max skew "to $design"]
  set reference ""
  set order [lsearch -all -inline -glob [lsort -dictionary [dict keys $levels]] "$design*"]
  lappend order {*}[lsearch -all -inline -not -glob [lsort -dictionary [dict keys $levels]] "$design*"]
  foreach level $order {
    set early {}
    set late {}
    set middle {}
    foreach sides [dict get $levels $level] {
      lappend early [dict get $sides min]
      lappend late [dict get $sides max]
      lappend middle [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    }
    set low [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    set average [mean $middle]
    if {$level eq $design} {
      set reference $average
    }
    set offset [expr {$reference eq "" ? "" : [format %+.1f [expr {$average - $reference}]]}]
    note [format "%-8s %-22s %9d %8.1f %8.1f %8.1f %8.1f %12s" $clock $level [llength $middle] \
      $low $average $high [expr {$high - $low}] $offset]
    note [format "RESULT %s %s %d %.1f %.1f %.1f %.1f %s" $clock [string map {" " _} $level] \
      [llength $middle] $low $average $high [expr {$high - $low}] $offset]
  }
}

# report_clock_skew -clocks fails in this OpenSTA (it reads an unset
# variable), so every clock is reported at once.
section "Clock skew, setup" {
  report_clock_skew -setup -digits 1
}
section "Clock skew, hold" {
  report_clock_skew -hold -digits 1
}

if {[llength $failures]} {
  note "FLAT FAIL"
  close $report
  exit 1
}
note "FLAT PASS"
close $report
