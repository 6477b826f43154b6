# Continuous integration checks on the lane's global placement, one mode a session, run by ORFS's 'make run'
set mode $::env(CI_MODE)
set failures 0

# Design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NICKNAME)_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints
# An unmatched name warns while the SDC is read, and the calling script fails on that line of the log
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "ci: $mode worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

if {$mode ne "func"} {
  exit 0
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "ci: FAIL macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "ci: FAIL macro $name lies outside the die"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "ci: FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    if {[$boxa xMin] < [$boxb xMax] && [$boxb xMin] < [$boxa xMax] &&
        [$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax]} {
      puts "ci: FAIL macros [$a getName] and [$b getName] overlap"
      incr failures
    }
  }
}
puts "ci: [llength $macros] macros checked"

# Supplies
# Every supply pin of every instance is on a supply net of its kind, and each net reaches every macro
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "ci: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 0} {
  puts "ci: FAIL $loose supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: FAIL grid $net: $message"
    incr failures
  }
}

puts "ci: $failures failures"
exit [expr {$failures > 0}]
