# Lane SRAM placement
# The four record SRAMs stand on the west edge, away from the spine, on the core's south edge. Each bank's two
# SRAMs face each other across a channel that holds their collars and read registers, and the two banks stand back
# to back. Bank 0 (SRAMs 0 and 1) is the outer pair, so its data cross bank 1 on M5 and M6.
set channel 10.0
set south [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  utl::error FLW 1 "lane floorplan expects 4 SRAMs, found [llength $srams]"
}

set width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set x 0.0
foreach {outer inner} $srams {
  # Pins are on the macro's west side in R0, so MY turns the first of each pair to face east
  place_macro -macro_name [$outer getName] -location [list $x $south] -orientation MY
  set x [expr {$x + $width + $channel}]
  place_macro -macro_name [$inner getName] -location [list $x $south] -orientation R0
  set x [expr {$x + $width}]
}
