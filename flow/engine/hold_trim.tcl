# Hold buffers that setup can no longer afford, a step of its own on global route's database (5_1_grt.odb)
# The tree stage repairs hold on placement estimates, and global route's repair adds more, but neither takes a
# buffer out. On engine-pass-15's global route the AXI read data inputs each had three hold buffers (about 130 ps
# at FF) where the capture clock needed about 70, so setup missed by 38 ps at SS while hold kept 62 ps at FF.
# Each path that misses setup at SS gives up at most one hold buffer: the one with the longest delay at FF that
# still leaves every hold path through it trim_margin over its margin. Inside global route's own session, the
# edits stopped the next estimate with EST-0104 (inconsistent parasitics state), hence the session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)

set trim_margin 5.0
set trim_hold_margin 10.0
set trim_names {}
set trim_seen [dict create]

global_route -start_incremental
estimate_parasitics -global_routing

# Each search frees the paths of the one before, so the candidates are named first
set trim_paths {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max 0 -corner slow] {
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if { $inst ne "" && [get_property $pin direction] eq "output"
         && [string match HB* [get_property [get_property $inst liberty_cell] name]] } {
      lappend buffers [get_full_name $inst]
    }
  }
  if { [llength $buffers] > 0 } {
    lappend trim_paths $buffers
  }
}

foreach buffers $trim_paths {
  set best ""
  set best_delay 0.0
  foreach name $buffers {
    if { [dict exists $trim_seen $name] } {
      set best ""
      break
    }
    set input [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
    set output [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    set hold_path [lindex [find_timing_paths -path_delay min -through [get_pins $output] -corner fast] 0]
    if { $hold_path eq "" } {
      continue
    }
    set hold_slack [get_property $hold_path slack]
    set arrival_in 0.0
    set delay 0.0
    foreach point [get_property $hold_path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if { $pin_name eq $input } {
        set arrival_in [get_property $point arrival]
      } elseif { $pin_name eq $output } {
        set delay [expr { [get_property $point arrival] - $arrival_in }]
      }
    }
    if { $hold_slack - $delay > $trim_hold_margin + $trim_margin && $delay > $best_delay } {
      set best $name
      set best_delay $delay
    }
  }
  if { $best ne "" } {
    dict set trim_seen $best 1
    lappend trim_names $best
  }
}

# remove_buffers refuses hold buffers (RSZ-0097), so each goes by hand: its loads move to its input's net
set block [ord::get_db_block]
set trimmed 0
foreach name $trim_names {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if { [llength [$output_net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr trimmed
}
puts "hold trim: $trimmed of [llength $trim_names] chosen hold buffers removed"

detailed_placement
global_connect
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_1_grt.odb
