# V6 blockage just inside the partitions' east and west edges
#
# The detailed router drops nets from M7 tracks just inside a partition's
# edge to M6 there, onto the partition's obstruction and beside its pix_
# pins, and leaves those shorts after sixteen rounds (runs top-12 to
# top-13). eco_edge_cut puts a V6 obstruction of the given width (um) inside
# each hardened block's west and east edges and takes the wires off every
# net with a V6 via there; it returns the number of those nets. The router
# keeps a via on the blockage rather than leave its guide, so at the centre
# channel, whose M7 carries the trunks, 13 of 23 such vias stayed (run
# top-14).
proc eco_edge_cut {block width} {
  set tech [[$block getDataBase] getTech]
  set cut [$tech findLayer V6]
  if {$cut eq "NULL"} {
    utl::error FLW 919 "The technology has no layer V6."
  }
  set dbu [$block getDbUnitsPerMicron]
  set w [expr {round($width * $dbu)}]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach x1 [list [$box xMin] [expr {[$box xMax] - $w}]] {
      set strip [list $x1 [$box yMin] [expr {$x1 + $w}] [$box yMax]]
      odb::dbObstruction_create $block $cut {*}$strip
      lappend strips $strip
    }
  }
  if {[llength $strips] == 0} {
    utl::error FLW 919 "No hardened block to put the edge blockage in."
  }

  # Nets with a V6 via inside a strip
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set hit 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    # Opcodes of dbWireDecoder: 4 POINT, 5 POINT_EXT, 6 VIA, 7 TECH_VIA, 12 END_DECODE
    while {[set op [$decoder next]] != 12} {
      if {$op == 4 || $op == 5} {
        set point [$decoder getPoint]
      } elseif {$op == 7} {
        if {[[[$decoder getTechVia] getBottomLayer] getName] eq "M6"} {
          lassign $point x y
          foreach strip $strips {
            lassign $strip x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              set hit 1
              break
            }
          }
        }
      } elseif {$op == 6} {
        set via [$decoder getVia]
        if {[[$via getBottomLayer] getName] eq "M6"} {
          utl::error FLW 919 "[$net getName] has a block via [$via getName] on M6; only tech vias are read."
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 918 "V6 blockage of $width um inside [llength $strips] block edges; $cleared nets with a V6 via there lose their wires."
  return $cleared
}

# The blockage goes again once the route is done, and before a later stage
# reads the database: it is a routing aid, not part of the layout, and
# sign-off would count each via left on it as a cut short of its own. Takes
# out every obstruction on the given layers that lies within a hardened
# block and returns their number (FLW-0922).
proc eco_edge_clear {block {layers V6}} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set cleared 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $layers} {
      continue
    }
    foreach inside $blocks {
      if {[$box xMin] >= [$inside xMin] && [$box xMax] <= [$inside xMax]
          && [$box yMin] >= [$inside yMin] && [$box yMax] <= [$inside yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr cleared
        break
      }
    }
  }
  utl::info FLW 922 "$cleared obstructions on [join $layers {, }] inside hardened blocks taken out."
  return $cleared
}

# Strips of obstruction on the given layers, width um inside each hardened
# block's west and east edges, for a route from the global route on
# (grt_edge.tcl): with M7 and V6 closed there, no net runs on an M7 track
# just inside an edge, and none drops to M6 there (FLW-0925; FLW-0919 on a
# missing layer or block). Returns the number of strips.
proc edge_strips {block width layers} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set w [expr {round($width * $dbu)}]
  set count 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 919 "The technology has no layer $name."
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach x1 [list [$box xMin] [expr {[$box xMax] - $w}]] {
        odb::dbObstruction_create $block $layer $x1 [$box yMin] [expr {$x1 + $w}] [$box yMax]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 919 "No hardened block to put the edge strips in."
  }
  utl::info FLW 925 "Edge strips of $width um on [join $layers {, }]: $count obstructions."
  return $count
}
