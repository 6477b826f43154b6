# Rows of the spine only
# The top's own cells stay in the spine between the lanes. Rows in the west strip and in the channels would be only
# about 5 um across, too narrow for taps, so every row is clipped to the spine less the halo. The rows on the south
# and north edges go too, since their outer rails would lose their vias on the die's edge.
set block [ord::get_db_block]
set spine_west {}
set spine_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bce_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend spine_west [$box xMax]
  } else {
    lappend spine_east [$box xMin]
  }
}
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set low [expr {[tcl::mathfunc::max {*}$spine_west] + $halo}]
set low [expr {(($low + $site_width - 1) / $site_width) * $site_width}]
set high [expr {[tcl::mathfunc::min {*}$spine_east] - $halo}]
set die [$block getDieArea]

foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([$box xMin], $low)}]
  set x1 [expr {min([$box xMax], $high)}]
  set sites [expr {($x1 - $x0) / $site_width}]
  set name [$row getName]
  set site [$row getSite]
  set y [$box yMin]
  set orient [$row getOrient]
  set edge [expr {$y == [$die yMin] || [$box yMax] == [$die yMax]}]
  odb::dbRow_destroy $row
  if {$sites > 0 && !$edge} {
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
  }
}
