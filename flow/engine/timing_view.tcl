# Engine timing model, one corner a session, run by ORFS's 'make run'
# With several corners loaded, a fast model takes the slow clock-to-output, which hides hold misses at the chip.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set results $::env(RESULTS_DIR)

# Design at one corner
set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
  error "timing view: $variable is not set for the $corner corner"
}
foreach library $::env($variable) {
  read_liberty $library
}
read_db $results/$source.odb
read_sdc $::env(CONSTRAINTS_DIR)/engine_view.sdc

# Parasitics
# ASAP7 has one set of extraction rules, so the final report's one SPEF serves every corner
source $::env(LAYER_PARASITICS_FILE)
if { [file exists $results/$source.spef] } {
  read_spef $results/$source.spef
  report_parasitic_annotation
  puts "timing view: $corner corner with the parasitics of $source.spef"
} else {
  estimate_parasitics -placement
  puts "timing view: $corner corner with placement estimates, no $source.spef"
}

# Model
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set library_file $results/bce_engine_$corner.lib
write_timing_model -library_name bce_engine_$corner $library_file

# Clock tree latency for the chip's tree
# write_timing_model gives each clock port the latency to the engine's latest register, but only the port registers
# talk to the chip. Each clock's min_clock_tree_path and max_clock_tree_path are set to the mean clock arrival at
# the registers that its ports reach, as in the lane's models, which the chip's tree balances against.
proc ::view_port_registers { patterns } {
  set block [ord::get_db_block]
  set registers [dict create]
  set visited [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set match 1
      }
    }
    if { !$match || [$bterm getNet] eq "NULL" } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  # From the inputs through logic to the first registers
  while { [llength $forward] > 0 } {
    set net [lindex $forward end]
    set forward [lreplace $forward end end]
    if { [dict exists $visited f[$net getId]] } {
      continue
    }
    dict set visited f[$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        dict set registers [[$iterm getInst] getName] [$master getName]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend forward [$output getNet]
        }
      }
    }
  }

  # From the outputs back through logic to the last registers
  while { [llength $backward] > 0 } {
    set net [lindex $backward end]
    set backward [lreplace $backward end end]
    if { [dict exists $visited b[$net getId]] } {
      continue
    }
    dict set visited b[$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        dict set registers [[$iterm getInst] getName] [$master getName]
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend backward [$input getNet]
        }
      }
    }
  }

  # Clock gates are left out, since each is clocked its branch's latency ahead of its registers
  set clock_pins {}
  set gates 0
  dict for {name master} $registers {
    if { [string match ICG* $master] } {
      incr gates
      continue
    }
    set pin [get_pins -quiet "$name/CLK"]
    if { $pin ne "" } {
      lappend clock_pins $pin
    }
  }
  puts "timing view: [llength $clock_pins] registers at the ports [join $patterns {, }],\
    $gates clock gates left out"
  return $clock_pins
}

# The mean latency of the port's rising and falling edge at the registers. The TAP's falling-edge stage is a
# rising-edge flop behind an inverter, which sees the port's rising edge as a fall, so a register whose fall
# arrives before its rise is counted the other way round.
proc ::view_mean_latency { pins half_period } {
  set rise_total 0.0
  set fall_total 0.0
  set count 0
  set inverted 0
  foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { [lsearch -exact {"" INF -INF} $rise] >= 0 || [lsearch -exact {"" INF -INF} $fall] >= 0 } {
      continue
    }
    if { $fall < $rise } {
      lassign [list $fall $rise] rise fall
      incr inverted
    }
    set rise_total [expr { $rise_total + $rise }]
    set fall_total [expr { $fall_total + $fall - $half_period }]
    incr count
  }
  if { $count == 0 } {
    error "timing view: no clock arrival at the port registers"
  }
  puts "timing view: $count port registers timed, $inverted of them behind an inverted clock"
  return [list [expr { $rise_total / $count }] [expr { $fall_total / $count }]]
}

# The clock port's group holds min_clock_tree_path and max_clock_tree_path timing, each with its cell_rise value
# first and its cell_fall value second. A tree that reaches some registers inverted, as tck does, adds
# negative_unate groups, whose cell_rise comes from the port's falling edge.
proc ::view_set_tree_paths { text port rise fall } {
  set start [string first "pin(\"$port\")" $text]
  if { $start < 0 } {
    error "timing view: no pin $port in the model"
  }
  set end [string first "\n    pin(" $text $start]
  if { $end < 0 } {
    set end [string first "\n  \}" $text $start]
  }
  set group [string range $text $start [expr { $end - 1 }]]
  set kinds {}
  set at 0
  while { [set at [string first "timing() \{" $group $at]] >= 0 } {
    set next [string first "timing() \{" $group [expr { $at + 1 }]]
    if { $next < 0 } {
      set next [string length $group]
    }
    set timing [string range $group $at [expr { $next - 1 }]]
    if { ![regexp {timing_type : (m(?:in|ax)_clock_tree_path);} $timing -> kind] } {
      set at $next
      continue
    }
    regexp {timing_sense : (\w+);} $timing -> sense
    set values [expr { $sense eq "negative_unate" ? [list $fall $rise] : [list $rise $fall] }]
    foreach value $values {
      set open [string first "values(\"" $group $at]
      set close [string first "\")" $group $open]
      puts "timing view: $port $kind $sense [string range $group [expr { $open + 8 }] [expr { $close - 1 }]] ps\
        from write_timing_model, [format %.1f $value] ps set"
      set group [string replace $group [expr { $open + 8 }] [expr { $close - 1 }] [format %.5f $value]]
      set at [string first "\")" $group $open]
    }
    lappend kinds $kind
    set at [string first "timing() \{" $group $at]
    if { $at < 0 } {
      break
    }
  }
  if { [lsort -unique $kinds] ne {max_clock_tree_path min_clock_tree_path} } {
    error "timing view: found [join $kinds {, }] at $port, not both clock tree paths"
  }
  return [string replace $text $start [expr { $end - 1 }] $group]
}

set handle [open $library_file]
set text [read $handle]
close $handle

# AXI at clk, AHB-Lite and irq at hclk, the TAP at tck. scan_in and scan_out reach the lanes' and the top's chain
# ends, and the resets reach synchronisers, so neither group sets a latency.
foreach {clock patterns} {clk {m_axi_*} hclk {ahb_* irq} tck {jtag_*}} {
  set pins [::view_port_registers $patterns]
  # The falling edge's arrival counts from the clock's falling edge, at half a period in the view's waveform
  lassign [::view_mean_latency $pins [expr { [get_property [get_clocks $clock] period] / 2.0 }]] rise fall
  puts "timing view: $clock mean clock arrival at the port registers [format %.1f $rise] ps rise,\
    [format %.1f $fall] ps fall"
  set text [::view_set_tree_paths $text $clock $rise $fall]
}

set handle [open $library_file w]
puts -nonewline $handle $text
close $handle
