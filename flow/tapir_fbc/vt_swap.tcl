# Setup by threshold swaps on the worst paths, without new wires
#
# After the second fix stage (run top-15) the worst setup path, u_dec1's
# cfg_rvalid into g_cfg[1]'s slice, carried four hold buffers and three
# BUFx2 repeaters on 15 to 28 fF, and the repair left it at -4.3 ps
# (RSZ-0062) without resizing them. A cell swapped for its SLVT variant
# keeps its footprint and its pins, so no cell moves and no wire changes.
# eco_vt_swap takes each endpoint whose setup slack at the slow corner is
# below margin (ps), the worst first, up to count of them, and swaps every
# cell of its worst path's data part that has an SLVT variant in the
# libraries and is not one already (FLW-0939); hold buffers are left as
# they are, since the hold repair put them there, and so are flip-flops,
# whose hold time changes with the threshold (run top-15's first swaps
# turned u_write.u_w_slice.skid_valid's D into a hold miss of -2.8 ps at TT
# in shift mode). Returns the number of cells swapped.
proc eco_vt_swap {margin count} {
  set db [ord::get_db]
  # The paths' cells first, then the swaps: a swap or a timing query would
  # free the paths that the search returned
  set cells [dict create]
  set ends 0
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    incr ends
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[get_property $pin direction] eq "output" && $inst ne "NULL"} {
        dict set cells [$inst getName] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [string match hold* [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
      continue
    }
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      continue
    }
    utl::info FLW 939 "[$inst getName]: $master to ${stem}SL."
    $inst swapMaster $faster
    incr swapped
  }
  utl::info FLW 926 "Threshold swaps: $swapped cells on the worst paths of $ends endpoints below $margin ps."
  return $swapped
}
