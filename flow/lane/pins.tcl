# Lane pins
# Every pin stands on the east edge, which faces the spine in R0 and, mirrored, in the east lanes too
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -region right:* -pin_names $names

# Keep-outs at the straps
# The pin placer left pins touching the M6 supply straps at their edges, which shorts them to the supply. Each
# strap's span on the east edge, widened by the layer's spacing, is kept free of pins.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M6]
set clearance [expr { [$layer getSpacing] + [$layer getWidth] }]
set dbu [$block getDbUnitsPerMicron]
set keep_outs {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer } {
        continue
      }
      set low [expr { double([$box yMin] - $clearance) / $dbu }]
      set high [expr { double([$box yMax] + $clearance) / $dbu }]
      lappend keep_outs -exclude [format "right:%.3f-%.3f" $low $high]
    }
  }
}
set ::env(PLACE_PINS_ARGS) $keep_outs
