# Scan flop swap, run after the floorplan

# The clock trace shared with the stitch
source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 801 "scan_replace: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Flops left out
# The TAP runs on tck and is cleared by trst_n. Synchroniser stages keep their plain flops, because a scan path
# into a first stage fails the crossing check.
set excluded_names {*sync* u_tap/* u_reset_*}
set scan_clocks {clk hclk}

# Swap
set swapped 0
array set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      incr left_out($master_name)
    }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $excluded_names {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  lassign [scan_clock_root [$inst findITerm CLK]] clock inverted
  if {$excluded} {
    incr left_out(excluded)
    continue
  }
  if {$clock ni $scan_clocks || $inverted} {
    set reason "clock [expr {$inverted ? "inverted " : ""}]$clock"
    incr left_out($reason)
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set module [$inst getModule]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $inst
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $data_net
  [$inst findITerm SE] connect $scan_enable
  # Each SI holds its own QN until the stitch, which avoids a tie cell per flop
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "scan_output_$swapped"]
  }
  [$inst findITerm QN] connect $output_net
  [$inst findITerm SI] connect $output_net
  if {$status ne "NONE"} {
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}

# Clock gate test enables
# A gate whose SE is tied off gets scan_en, so that every register shifts
set gates_tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq "" && [$net getBTerms] ne ""} {
      utl::warn FLW 802 "scan_replace: [$inst getName]/SE is driven by port [[lindex [$net getBTerms] 0] getName]"
      continue
    }
    if {$tie eq "" && [$net getITerms] ne ""} {
      utl::warn FLW 803 "scan_replace: [$inst getName]/SE is driven by logic, left as it is"
      continue
    }
    $test_enable disconnect
    if {[llength [$net getITerms]] == 1 && $tie ne ""} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  incr gates_tied
}

utl::info FLW 804 "scan_replace: $swapped flops swapped, $gates_tied clock gate test enables tied to scan_en"
foreach reason [lsort [array names left_out]] {
  utl::info FLW 805 "scan_replace: left out ($reason): $left_out($reason)"
}
