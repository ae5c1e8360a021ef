# Load a level for flat timing at one corner and in one mode
set report [open $::env(FLAT_REPORT) w]
set failures {}

proc note {line} {
  puts $::report $line
  flush $::report
  puts $line
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}

# An input fault leaves nothing worth timing, so the session ends here
proc stop {reason} {
  fail $reason
  note "FLAT FAIL"
  close $::report
  exit 1
}

# Output of sta's own reports, into the report file
proc section {title script} {
  puts $::report "\n$title"
  sta::redirect_string_begin
  uplevel 1 $script
  puts $::report [sta::redirect_string_end]
  flush $::report
}

# Early and late rising-edge arrival at a clock pin, in ps, for each clock
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  dict for {clock sides} $found {
    foreach side {min max} other {max min} {
      if {![dict exists $sides $side]} {
        dict set found $clock $side [dict get $sides $other]
      }
    }
  }
  return $found
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set copies [dict create {*}$::env(FLAT_COPY_SPEFS)]
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
note "Flat timing of $design, corner $corner, mode $mode"
if {$development} {
  note "Development run: unannotated and partly annotated nets of $design are allowed"
}

# Inputs
set spef $::env(FLAT_SPEF)
if {$spef eq "" && !$development} {
  stop "no SPEF for $design, whose nets would go unannotated (FLAT_DEVELOPMENT=1 allows that)"
}
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) [dict values $copies]]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} {
    stop "missing file: '$path'"
  }
}
foreach path $inputs {
  note "read $path"
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $design

# Linking
# A module or cell that is not found becomes a black box without an error, so
# every leaf must have a Liberty cell.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
foreach line [lrange $unlinked 0 19] {
  note "unlinked $line"
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] unlinked instances"
}
dict for {copy path} $copies {
  set inst [get_cells -quiet $copy]
  if {$inst eq "" || ![get_property $inst is_hierarchical]} {
    stop "partition copy $copy is not a linked module"
  }
}
set leaves [sta::network_leaf_instance_count]
note "linked $design, $leaves leaf instances"

# Parasitics
if {$spef ne ""} {
  read_spef $spef
}
dict for {copy path} $copies {
  read_spef -path $copy $path
}

# Every driver with a load must be annotated. Drivers without one, such as the
# clock tree's dummy loads and unread input ports, are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind ""
set counts {}
set examples {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$kind eq "" || $name eq ""} {
    continue
  }
  # An input port's net has the port's name
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL"} {
      set net ""
    }
  } else {
    set net [get_nets -quiet $name]
  }
  if {$kind eq "unannotated" && ($driver ne "" || $net ne "")} {
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      dict incr counts "open"
      continue
    }
  }
  set owner $design
  regexp {^([^/]+)/} $name -> owner
  if {![dict exists $copies $owner]} {
    set owner $design
  }
  # A net across the partition boundary is partial wherever one level is missing
  if {$kind eq "partial"} {
    set owner partial
  }
  dict incr counts $owner
  if {![dict exists $examples $owner] || [llength [dict get $examples $owner]] < 5} {
    dict lappend examples $owner $name
  }
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set parts [concat $design partial [dict keys $copies]]
foreach part $parts {
  set count [expr {[dict exists $counts $part] ? [dict get $counts $part] : 0}]
  note [format "unannotated drivers %-9s %6d %s" $part $count \
    [expr {[dict exists $examples $part] ? "([join [dict get $examples $part] {, }])" : ""}]]
  if {$count <= $limit} {
    continue
  }
  if {$development && $part in [list $design partial]} {
    note "  allowed in a development run"
    continue
  }
  fail "$count unannotated drivers in $part (limit $limit)"
}
note [format "unannotated drivers without a load %6d" [expr {[dict exists $counts open] ? [dict get $counts open] : 0}]]
if {[llength $failures]} {
  stop "parasitics incomplete"
}

# Port budgets against the top's own registers
# The constraints take each clock's port budgets from at_mean_arrival
# (sign-off's sdc.tcl), the register nearest the mean clock arrival over
# every register that the session sees. Here those include the copies'
# registers, which sign-off's top view does not see (it times each copy
# through the partition's Liberty view): at FF their mean lay 74.9 ps
# before the top's own registers' (run top-14), and the flat session read
# input-port hold worse than sign-off. The constraints are read with each
# at_mean_arrival call replaced by flat_at_mean_arrival, which takes the
# mean at each corner over the registers outside the copies, and the
# register outside them whose arrival is nearest that mean at the worst
# corner. Without copies (the partition alone) the two choose alike.
proc flat_at_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set copy_names [dict keys $::copies]
  set own [dict create]
  dict for {pin corners} $pins {
    if {[lindex [split [sta::get_full_name $pin] /] 0] ni $copy_names} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    stop "no register of $name outside the copies for its port budgets"
  }
  set own_means [dict create]
  dict for {corner_name all_mean} $means {
    set sum 0.0
    set count 0
    dict for {pin corners} $own {
      if {[dict exists $corners $corner_name]} {
        set sum [expr {$sum + [dict get $corners $corner_name]}]
        incr count
      }
    }
    if {$count == 0} {
      stop "no register of $name outside the copies at corner $corner_name"
    }
    dict set own_means $corner_name [expr {$sum / $count}]
  }
  set best ""
  set best_off 0.0
  dict for {pin corners} $own {
    set off 0.0
    dict for {corner_name time} $corners {
      set off [expr {max($off, abs($time - [dict get $own_means $corner_name]))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  dict for {corner_name all_mean} $means {
    note [format "port budgets of %s at %s: mean %s ps over %d registers outside the copies (%s ps over all %d), reference %s" \
      $name $corner_name [ps [dict get $own_means $corner_name]] [dict size $own] [ps $all_mean] [dict size $pins] \
      [sta::get_full_name $best]]
  }
  return [list -clock $name -reference_pin $best]
}

# Constraints, with the tree built
set ::clock_tree_built 1
set handle [open $::env(FLAT_SDC)]
set constraints [read $handle]
close $handle
set replaced [regsub -all {\[at_mean_arrival } $constraints {[flat_at_mean_arrival } constraints]
set flat_sdc "[file rootname $::env(FLAT_REPORT)].sdc"
set handle [open $flat_sdc w]
puts -nonewline $handle $constraints
close $handle
note "constraints: $::env(FLAT_SDC), its $replaced at_mean_arrival calls counted over the registers outside the copies ($flat_sdc)"
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# A clock gate whose test enable is held at 1 passes no rising edge in
# OpenSTA, which would leave the registers behind every gate untimed in shift.
# The shift state is set on the scan flops' enables instead of the port, so
# the gates see a free enable and pass the clock.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach register [all_registers -cells] {
    if {[string match SDF* [get_property $register ref_name]]} {
      lappend scan_enables [$register find_pin SE]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  note "shift: scan_en held at 1 on [llength $scan_enables] scan flop enables, not at the port"
}

foreach clock $::env(FLAT_CLOCKS) {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "missing clock $clock"
  }
}
sta::worst_slack_cmd max
