# Useful skew for the setup misses that repair_timing leaves, sourced by eco.tcl
# In engine-pass-16, repair_timing could not move the one setup miss (-11.2 ps at SS): a lane's scan output,
# launched on the falling edge, into a top register's scan input, whose data path after the lane's pin is two
# SLVT buffers. The capture register's clock can come later instead, where its own paths afford it: a buffer goes
# ahead of that register's clock pin alone (as the tree's own buffers, insert_buffer on the leaf net), and more in
# series until the capture clock is late enough. A register is taken only if, with the buffers' delays as the
# session times them, the paths it launches keep eco_skew_margin of setup and the paths it captures keep
# eco_skew_hold_margin of hold; otherwise the buffers come out again and the miss is left to the report.

set ::eco_skew_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set ::eco_skew_max_buffers 3

# Worst slack of the paths that a register launches (max) or captures (min), in the library's time unit
proc eco_skew_worst { direction inst_name delay } {
  if { $direction eq "launch" } {
    set paths [find_timing_paths -from [get_cells $inst_name] -path_delay max -sort_by_slack -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_cells $inst_name] -path_delay $delay -sort_by_slack -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_skew_clock_pin { inst_name } {
  set pin [get_pins -quiet $inst_name/CLK]
  if { $pin eq "" } {
    return ""
  }
  return [get_full_name $pin]
}

proc eco_skew_setup { margin hold_margin } {
  set block [ord::get_db_block]
  # Each search frees the paths of the one before, so the endpoints are named first
  set ends {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 -group_path_count 200 \
                  -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set done [dict create]
  set taken 0
  foreach end $ends {
    lassign $end pin_name slack
    set inst_name [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    if { [dict exists $done $inst_name] } {
      continue
    }
    dict set done $inst_name 1
    set clock_pin [eco_skew_clock_pin $inst_name]
    if { $clock_pin eq "" } {
      puts "eco skew: $pin_name ([format %.1f $slack] ps) has no register clock pin, left"
      continue
    }
    set need [expr { -$slack + $margin }]
    set launch [eco_skew_worst launch $inst_name max]
    set hold [eco_skew_worst capture $inst_name min]
    set late0 [get_property [get_pins $clock_pin] arrival_max_rise]
    set early0 [get_property [get_pins $clock_pin] arrival_min_rise]
    puts "eco skew: $pin_name misses by [format %.1f $slack] ps; its register launches with [format %.1f $launch] ps of\
      setup and captures with [format %.1f $hold] ps of hold; clock at [format %.1f $late0] (late) and\
      [format %.1f $early0] ps (early)"
    if { $launch - $need < $margin || $hold < $hold_margin } {
      puts "eco skew: $inst_name cannot afford a later clock, left"
      continue
    }
    set buffers {}
    set late $late0
    set early $early0
    foreach step [lrepeat $::eco_skew_max_buffers x] {
      set cell [lindex $::eco_skew_cells 0]
      set name eco_skew_[llength $buffers]_[regsub -all {[^A-Za-z0-9]} $inst_name _]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_pin] -buffer_name $name -net_name ${name}_net
      lappend buffers [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $clock_pin]] -filter "direction == output"]]]
      set late [get_property [get_pins $clock_pin] arrival_max_rise]
      set early [get_property [get_pins $clock_pin] arrival_min_rise]
      if { $late - $late0 >= $need } {
        break
      }
    }
    set added_late [expr { $late - $late0 }]
    set added_early [expr { $early - $early0 }]
    set launch [eco_skew_worst launch $inst_name max]
    set hold [eco_skew_worst capture $inst_name min]
    set slack_now [get_property [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max] 0] slack]
    puts "eco skew: $inst_name, [llength $buffers] buffers ($buffers) add [format %.1f $added_late] ps late and\
      [format %.1f $added_early] ps early; the miss reads [format %.1f $slack_now] ps, launch setup\
      [format %.1f $launch] ps, capture hold [format %.1f $hold] ps"
    if { $added_late <= 0 || $launch < $margin || $hold < $hold_margin || $slack_now < 0 } {
      puts "eco skew: $inst_name's buffers come out again"
      foreach buffer [lreverse $buffers] {
        set inst [$block findInst $buffer]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
          if { [$iterm getInst] ne $inst } {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      }
      continue
    }
    incr taken
  }
  puts "eco skew: [llength $ends] setup misses, $taken registers clocked later"
  return $taken
}
