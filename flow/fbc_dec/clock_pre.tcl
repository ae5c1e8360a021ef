# SRAM clock pins leave the net before the tree is built
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. They are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 950 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."
