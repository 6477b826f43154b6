# Nets that share their name with an instance get a name of their own, on the routed database, in place
# The clock stage's buffers (insert_buffer -buffer_name X -net_name X) can give a buffer and a net the same name.
# Verilator then refuses the netlist ("Instance has the same name as variable"), and OpenSTA reads a parasitics
# node NAME:N of such a net as a pin of the instance (STA-1652), so that net's wiring is partly lost. Both were
# seen on engine-pass-8. Only names change: no cell, pin or wire moves. A second run finds nothing to rename.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(UNIQUE_NAMES_ODB)
read_db $::env(RESULTS_DIR)/$database

set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $instances $name] } {
    continue
  }
  set new "${name}_net"
  while { [$block findNet $new] ne "NULL" || [dict exists $instances $new] } {
    append new _
  }
  $net rename $new
  incr renamed
}

# A net that still shares a name with an instance stops the stage
set left 0
foreach net [$block getNets] {
  if { [dict exists $instances [$net getName]] } {
    incr left
  }
}
puts "unique names: $renamed nets renamed, $left left"
if { $left > 0 } {
  error "unique names: $left nets still share a name with an instance"
}
write_db $::env(RESULTS_DIR)/$database
