# Trial: a repeater for the write-back encoder's clock net, and the delay
# that keeps its latency
#
# clknet_2_3_1_clk_core_regs runs 204 um of M4 and M5 from
# clkbuf_2_3_1_clk_core_regs, at the centre channel's junction below
# u_dec0, to 18 leaf buffers above u_dec0, whose inputs see up to 472 ps of
# slew at the slow corner (limit 320 ps). The tree was balanced with that
# wire in it, so a fix has to keep the leaves' latency. This trial, on a
# routed database with its extraction (rules.mk, tapir_fbc-clock-repeater-
# trial), changes nothing on disk. It prints, as lines that start with
# TRIAL, the rising clock arrival (ps, slow and fast scenes) at three of the
# leaves' inputs and at two leaf inputs elsewhere that the change does not
# touch (clkbuf_leaf_26_clk_core_regs beside them, clkbuf_leaf_0_clk_core
# far off), and the slew at clkbuf_leaf_27's input at the slow corner:
# - on the extraction;
# - on the placement's wire estimates for every net, which is what the
#   rest of the trial can be compared with;
# - with a BUFx24 at the leaves' centroid driving them, and none to three
#   delay buffers (TRIAL_DELAY_CELL) in front of it, fed by the old driver
#   over a net of a new name: each once on the placement's wire estimates
#   for every net, and once on the extraction with the new nets left
#   without parasitics, which is what a repair in the same session would
#   see.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $::env(FLOW_SDC_FILE)
source flow/tapir_fbc/port_clock.tcl
set block [ord::get_db_block]

proc trial_line {label} {
  sta::worst_slack_cmd max
  set fields {}
  foreach pin {clkbuf_leaf_27_clk_core_regs/A clkbuf_leaf_16_clk_core_regs/A clkbuf_leaf_1_clk_core_regs/A
               clkbuf_leaf_26_clk_core_regs/A clkbuf_leaf_0_clk_core/A} {
    foreach scene {slow fast} {
      set time [port_clock_arrival [get_pins $pin] $scene]
      if {$time eq ""} {
        utl::error FLW 938 "No clock arrival at $pin ($scene)."
      }
      lappend fields [format %.1f $time]
    }
  }
  lappend fields slew [format %.1f [get_property [get_pins clkbuf_leaf_27_clk_core_regs/A] slew_max]]
  puts "TRIAL [format %-24s $label] [join $fields { }]"
}

puts "TRIAL columns: leaf_27, leaf_16, leaf_1 (the net's loads), leaf_26, leaf_0_clk_core; slow and fast each"
trial_line extracted
estimate_parasitics -placement
trial_line estimated

set net [$block findNet clknet_2_3_1_clk_core_regs]
if {$net eq "NULL"} {
  utl::error FLW 938 "No net clknet_2_3_1_clk_core_regs."
}
set sx 0
set sy 0
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend loads $iterm
}
set cx [expr {$sx / [llength $loads]}]
set cy [expr {$sy / [llength $loads]}]
set driver [$net getFirstOutput]
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] trial_repeater]
set local [odb::dbNet_create $block trial_repeater_net]
$local setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $local
}
[$repeater findITerm Y] connect $local
$repeater setLocation $cx $cy
$repeater setPlacementStatus PLACED
set feed [odb::dbNet_create $block trial_feed_net]
$feed setSigType CLOCK
$driver disconnect
$driver connect $feed
odb::dbNet_destroy $net
[$repeater findITerm A] connect $feed

proc trial_both {label} {
  estimate_parasitics -placement
  trial_line "$label, estimated"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  trial_line "$label, unannotated"
}
trial_both "repeater"

set master [[ord::get_db] findMaster $::env(TRIAL_DELAY_CELL)]
for {set stage 1} {$stage <= 3} {incr stage} {
  set delay [odb::dbInst_create $block $master trial_delay_$stage]
  set delayed [odb::dbNet_create $block trial_delay_${stage}_net]
  $delayed setSigType CLOCK
  set input [$repeater findITerm A]
  set from [$input getNet]
  $input disconnect
  $input connect $delayed
  [$delay findITerm A] connect $from
  [$delay findITerm Y] connect $delayed
  $delay setLocation [expr {$cx - 2000 * $stage}] $cy
  $delay setPlacementStatus PLACED
  trial_both "delay $stage"
}
