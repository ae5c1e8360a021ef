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
# they are, since the hold repair put them there. Returns the number of
# cells swapped. The hold repair that follows sees the faster cells.
proc eco_vt_swap {margin count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set ends 0
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    incr ends
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [string match hold* [$inst getName]]} {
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
  }
  utl::info FLW 926 "Threshold swaps: $swapped cells on the worst paths of $ends endpoints below $margin ps."
  return $swapped
}
