# Lane pins
# Every pin stands on the east edge, which faces the spine in R0 and, mirrored, in the east lanes too
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -region right:* -pin_names $names
