# Guides of the nets that the route dropped into a partition, moved into
# the centre channel
#
# Run top-19's main route left its 20 violations at three places near
# y = 290 um (build/signoff/t19_route): net2583, net3792 and net5952 run
# north up the centre channel (x 226.2 to 238.2 um) on M3 and M5 from the
# channel south of row 0, and at y 287 to 292 um, just above the pix_ pins,
# each jogs on M6 into u_dec1 or u_dec0, drops through V6 2.1 to 3.0 um
# inside the partition's edge onto its supply straps, and runs north on M7
# over the partition to the north strip. Their global route put them on M7
# there: above the pix_ pins the global route gives the channel's M3 and M5
# 5% of their tracks (grt_layers.tcl), and its M7 was full (151 M7
# overflows in the channel). On round B's route only 16 nets cross
# y = 300 um on the channel's M3 and 18 on its M5, against 78 and 69 at
# y = 270 um, so the detailed router has room there that the guides do not
# give it. Neither edge strips of 2.0 um in the main route nor a 3.5 um V6
# blockage in the ECO route moved them, since the router keeps to its
# guides.
#
# eco_edge_guides finds every signal net with a V6 via inside a hardened
# block (whose obstructions cover M1 to M6, so that no signal via may land
# there), takes its wire off, and puts its M6 and M7 guide boxes that
# overlap a block and lie within reach (um) of the centre channel on one
# M5 column in the channel over the same y range, with an M6 row across
# the channel at each end, in the global router's form (guides.tcl;
# FLW-0927). The net is then routed again with the nets that
# the round touched. A net with such a box farther from the channel keeps
# its guides and is routed again on them (FLW-0928): in run top-19's first
# round at commit 82c0034 the route's last three violations were one M6
# jog of 64 nm between two M7 tracks of trunk_split_163_net over u_dec2,
# 16 um from the channel. Returns the names of the nets routed again.
source flow/tapir_fbc/guides.tcl

proc eco_edge_guides {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $blocks]} {
    utl::error FLW 927 "No hardened block to keep vias out of."
  }
  # The centre channel: from the west column's east edge to the east
  # column's west edge
  set x0 [tcl::mathfunc::min {*}[lmap b $blocks {lindex $b 2}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $blocks {lindex $b 0}]]
  if {$x1 <= $x0} {
    utl::error FLW 927 "The hardened blocks leave no centre channel."
  }
  set r [expr {round($reach * $dbu)}]

  # Nets with a V6 via inside a block
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    set hit 0
    # Opcodes of dbWireDecoder: 4 POINT, 5 POINT_EXT, 7 TECH_VIA, 12 END_DECODE
    while {[set op [$decoder next]] != 12} {
      if {$op == 4 || $op == 5} {
        set point [$decoder getPoint]
      } elseif {$op == 7 && [[[$decoder getTechVia] getBottomLayer] getName] eq "M6"} {
        lassign $point x y
        foreach box $blocks {
          lassign $box bx1 by1 bx2 by2
          if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }

  set step [eco_gcell_step $block]
  set gx0 [eco_gcell_up $x0 $step]
  set gx1 [eco_gcell_down $x1 $step]
  set columns [expr {($gx1 - $gx0) / $step}]
  set moved {}
  foreach net $found {
    set keep {}
    set low {}
    set high {}
    set far 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set gy1 [$box yMin]
      set gy2 [$box yMax]
      set inside 0
      foreach b $blocks {
        lassign $b bx1 by1 bx2 by2
        if {[$box xMin] < $bx2 && [$box xMax] > $bx1 && $gy1 < $by2 && $gy2 > $by1} {
          set inside 1
          break
        }
      }
      if {[$layer getName] ni {M6 M7} || !$inside} {
        lappend keep [list [$layer getName] [$box xMin] $gy1 [$box xMax] $gy2]
      } elseif {[$box xMax] >= $x0 - $r && [$box xMin] <= $x1 + $r} {
        set low [expr {$low eq "" ? $gy1 : min($low, $gy1)}]
        set high [expr {$high eq "" ? $gy2 : max($high, $gy2)}]
      } else {
        lappend keep [list [$layer getName] [$box xMin] $gy1 [$box xMax] $gy2]
        set far 1
      }
    }
    if {$far || $low eq ""} {
      odb::dbWire_destroy [$net getWire]
      utl::warn FLW 928 "[$net getName] has a V6 via inside a partition away from the centre channel: routed again on its own guides."
      lappend moved [$net getName]
      continue
    }
    # One M5 column in the channel, a few gcells apart from net to net
    # about the channel's middle, and an M6 row across the channel at
    # each end of it
    set index [llength $moved]
    set offset [expr {($index % 2 ? -1 : 1) * (($index + 1) / 2) * 3}]
    set column [expr {$gx0 + (($columns / 2 + $offset) % $columns) * $step}]
    lappend keep [eco_guide_run $block M5 $column $low $column [expr {$high - 1}]]
    lappend keep [eco_guide_run $block M6 $gx0 $low [expr {$gx1 - 1}] $low]
    lappend keep [eco_guide_run $block M6 $gx0 [expr {$high - 1}] [expr {$gx1 - 1}] [expr {$high - 1}]]
    eco_guides_set $net $keep
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 927 [format "%s: V6 via inside a partition; its M6 and M7 guides over the partition from y %.2f to %.2f um moved to an M5 column at x %.2f um in the centre channel." \
      [$net getName] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$column / double($dbu)}]]
    lappend moved [$net getName]
  }
  return $moved
}
