# Engine pins
# AXI, clk and rst_n on the south edge within the spine, every other pin on the west edge
set block [ord::get_db_block]
set spine_west {}
set spine_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bce_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend spine_west [ord::dbu_to_microns [$box xMax]]
  } else {
    lappend spine_east [ord::dbu_to_microns [$box xMin]]
  }
}
set spine "[tcl::mathfunc::max {*}$spine_west]-[tcl::mathfunc::min {*}$spine_east]"

set south {}
set west {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match m_axi_* $name] || $name in {clk rst_n}} {
    lappend south $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -region bottom:$spine -pin_names $south
set_io_pin_constraint -region left:* -pin_names $west
