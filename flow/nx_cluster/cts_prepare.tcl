# The stock clock wire value (51 ohm/um) is far above the M4 and M5 layers
# that the tree is routed on, and would make the tree deeper than it needs.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on one macro tree with the tiles, which
# clocks them far from the registers beside them. Their clock pins leave the
# net here and join the register tree once it is built.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend ::ram_clock_pins [$inst getName]
  $pin disconnect
}
utl::info FLW 941 "[llength $::ram_clock_pins] SRAM clock pins held off the tree"
