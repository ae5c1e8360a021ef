# Cells of a failing setup path pulled to its endpoint, on a routed top
#
# In the round's trial without clock moves on run top-19 (flow variant
# nomoves, build/signoff/t19_nomoves), the worst setup path ran from
# axi_wready into the enable of the W slice's skid clock gate and missed by
# 91.6 ps at SS: the port's input buffer (input316), moved to the port at
# x 455.8 um, drove 157 um of wire west to an OR4x1 at x 298.7 um, whose
# inverter then drove 72 um back east to the gate at x 370.8 um. The OR4's
# other inputs come from registers, which have the clock gate's early clock
# as their whole margin; the port's input has its budget of 470 ps on top.
#
# eco_path_pull takes each endpoint whose setup slack at the slow corner is
# below margin (ps), the worst first, up to count of them, and walks its
# worst path back from the endpoint: each cell whose output has one load,
# the next cell of the path, goes beside that load if it lies more than
# distance (um) from it, until a cell with more loads, a register, a
# buffer (a repeater pulled to its load would leave its wire undriven: the
# step's second trial moved wire2025 and wire2026 106 um to
# u_wb_encoder.wb_ready), a fixed cell, the path's start, or a cell with another input
# whose setup slack is below side_margin (ps): the move lengthens the wires
# of its other inputs (FLW-0956). The moved cells' nets keep their
# extraction, with the old wires: in this step's first trial on run
# top-19's route, est::estimate_parasitic_net crashed (SIGSEGV in
# computeAverageCutResistance) on the nets of the first cells that it
# moved, which carry no register clock pin (eco.tcl). The route gives them
# their new wires. The legalizer and the incremental global route of
# eco.tcl place and route the moved cells. Returns the number of cells
# moved.
proc eco_path_pull {margin count distance {side_margin 100}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$distance * $dbu}]

  # Endpoints and their paths' cells first: a move or a timing query would
  # free the paths that the search returned
  set chains {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend cells [$inst getName]
      } else {
        lappend cells "[$inst getName]/[get_property $pin lib_pin_name]"
      }
    }
    set end_inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    if {$end_inst eq "NULL"} {
      continue
    }
    lappend chains [list [get_full_name $endpoint] [get_property $path slack] [$end_inst getName] $cells]
  }

  set moved 0
  foreach chain $chains {
    lassign $chain endpoint slack load_name points
    set load [$block findInst $load_name]
    set names {}
    # The path's output pins (cell names) and input pins (cell/pin) from
    # its end back; an output's input on the path is the point before it
    set path_inputs [dict create]
    foreach point $points {
      if {[string first / $point] >= 0} {
        dict set path_inputs [file dirname $point] [file tail $point]
      }
    }
    set outputs [lsearch -all -inline -not $points */*]
    for {set i [expr {[llength $outputs] - 1}]} {$i >= 1} {incr i -1} {
      set name [lindex $outputs $i]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isSequential]
          || [string match hold* $name] || [regexp {^BUF} [[$inst getMaster] getName]]} {
        break
      }
      set output NULL
      set side_ok 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set pin_name [[$iterm getMTerm] getName]
          if {[dict exists $path_inputs $name] && [dict get $path_inputs $name] eq $pin_name} {
            continue
          }
          set side [get_property [get_pins "$name/$pin_name"] slack_max]
          if {$side eq "" || $side < $side_margin} {
            set side_ok 0
          }
        }
      }
      if {!$side_ok || $output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set loads 0
      set only NULL
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
          set only [$iterm getInst]
        }
      }
      if {$loads != 1 || [llength [[$output getNet] getBTerms]] || [$only getName] ne [$load getName]} {
        break
      }
      lassign [$inst getLocation] x y
      lassign [$load getLocation] lx ly
      if {abs($x - $lx) + abs($y - $ly) > $limit} {
        $inst setOrient [$load getOrient]
        $inst setLocation $lx $ly
        lappend names [format "%s (%.1f um)" $name [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]]
        incr moved
      }
      set load $inst
    }
    if {[llength $names]} {
      utl::info FLW 956 [format "%s (%.1f ps): %s moved to the endpoint." $endpoint $slack [join $names {, }]]
    }
  }
  return $moved
}
