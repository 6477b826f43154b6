# Cell outlines of a routed database for flow/common/layout_picture.py: PICTURE_DB in, PICTURE_DUMP out
# One line a cell: x0 y0 x1 y1 (um) and its top module (the first part of its name, or "top"); hardened blocks
# and SRAMs as "macro"; fill and tap cells left out
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(PICTURE_DUMP) w]
set die [$block getDieArea]
puts $out "die [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match TAPCELL* [$master getName]] || [$master isEndCap] } {
    continue
  }
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set group macro
  } else {
    # Cells the flow added under a module keep its name as their first part; clock buffers and the rest are "top"
    set group [lindex [split [$inst getName] /] 0]
    if { ![regexp {^u_[a-z0-9_]+$} $group] } {
      set group top
    }
  }
  puts $out "[expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }] $group"
}
close $out
