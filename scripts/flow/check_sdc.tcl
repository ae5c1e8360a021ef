# Constraint checks on a placed block, for one constraint file
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CHECK FAIL: $message"
}

# Queries in the SDC that match nothing
# Each object query is wrapped while the file is read, so that an empty
# result is caught whatever message the timer gives for it.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [::checked_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      fail "QUERY $args matches nothing in $::env(CHECK_SDC)"
    }
    return $result
  }]
}
if {[catch {read_sdc -echo $::env(CHECK_SDC)} message]} {
  fail "reading $::env(CHECK_SDC): $message"
}
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Constraints
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift the registers behind the clock gates read as unclocked, while
# sign-off times them. Endpoints at such a register, or launched from one,
# are counted and excused here. Every other unconstrained endpoint fails.
set block [ord::get_db_block]
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Registers clocked through a clock gate that is held open, by their timer names
set gated {}
proc mark_gated {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $depth > 32} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          mark_gated [$out getNet] [expr {$depth + 1}]
        }
      }
    } else {
      dict set ::gated [string map {\\ {}} [$inst getName]] $inst
    }
  }
}
proc held_open {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pin {SE ENA} {
    if {[sta::pin_sim_logic_value [get_pins $name/$pin]] eq "1"} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [held_open $inst]} {
    mark_gated [[$inst findITerm GCLK] getNet] 0
  }
}
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
proc launched_from_gated {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {![is_repeater $driver]} {
      return [dict exists $::gated [string map {\\ {}} [$driver getName]]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc behind_held_gate {name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [dict exists $::by_name $inst_name]} {
    if {[dict exists $::gated $inst_name]} {
      return 1
    }
    set iterm [[dict get $::by_name $inst_name] findITerm $pin_name]
    return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [launched_from_gated [$iterm getNet]]}]
  }
  set bterm [$::block findBTerm $name]
  return [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [launched_from_gated [$bterm getNet]]}]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set setup_report [split [string trim [sta::redirect_string_end]] "\n"]
set section ""
set excused 0
foreach line $setup_report {
  if {[string match Warning:* $line]} {
    set section $line
    if {![string match "*unconstrained endpoints*" $line]} {
      puts $line
      fail "check_setup with $::env(CHECK_SDC): $line"
    }
  } elseif {[string match "*unconstrained endpoints*" $section]} {
    set name [string trim $line]
    if {[behind_held_gate $name]} {
      incr excused
    } else {
      fail "unconstrained endpoint $name with $::env(CHECK_SDC)"
    }
  }
}
if {$excused} {
  puts "note: $excused endpoints behind clock gates held open are untimed by OpenSTA"
}
sta::redirect_string_begin
report_checks -unconstrained -format end -group_path_count 10
set unconstrained [sta::redirect_string_end]
if {[regexp -line {\(unconstrained\)|unconstrained$} $unconstrained]} {
  puts $unconstrained
  fail "unconstrained paths with $::env(CHECK_SDC)"
}

if {[llength $failures]} {
  puts "constraint checks on $::env(STAGE_ODB) with $::env(CHECK_SDC): [llength $failures] failed"
  exit 1
}
puts "constraint checks on $::env(STAGE_ODB) with $::env(CHECK_SDC): passed"
