# ============================================================================
# vt_swap.tcl : setup repair by threshold flavour on the routed layout
# ============================================================================

# The post-route ECO estimates the nets that it changes, and on its worst
# path they came out about 65 ps slower once routed (run 07: +30.1 ps of
# setup on its estimates, -41.6 ps extracted). A cell exchanged for its SLVT
# twin keeps its footprint, its pins and every wire, so the extracted
# parasitics stay exact and no net is routed again. Here the cells of the
# paths that miss setup at SS are exchanged, the slowest first, while hold at
# FF, the slew and capacitance limits and the specification's SLVT share
# (28% of cells) hold.
#
# The cells near the partition's ports are left as they are: their delays,
# and the slews and loads that they pass on, make up the timing views on
# which the top is built. Only cells none of whose nets touch a cell between
# a port and a register are exchanged, so the views stay the same.

read_db build/$::env(LEVEL)/7_eco.odb
source flow/platform.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc stop {reason} {
  puts "VT SWAP FAILED: $reason"
  error $reason
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The ECO stage's own extraction of 7_eco.odb
set spef $build_dir/7_eco.spef
if {![file exists $spef]} {
  stop "no extracted parasitics $spef"
}
read_spef $spef

# Drivers without parasitics are let pass only on nets without wires (spare
# macro outputs, unused input bits).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
      $text -> unannotated listed partial]} {
  stop "unreadable parasitic annotation report"
}
set drivers [regexp -all -inline -line {^ +\S+$} $listed]
if {[llength $drivers] != $unannotated || $partial > 0} {
  stop "$unannotated unannotated and $partial partially annotated drivers"
}
foreach driver $drivers {
  set driver [string trim $driver]
  if {[string first / $driver] >= 0} {
    set term [$block findITerm $driver]
  } else {
    set term [$block findBTerm $driver]
  }
  if {$term eq "NULL"} {
    stop "unannotated driver $driver not found"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    stop "the routed net [$net getName] has no extracted parasitics"
  }
}

# Setup target at SS and the floor that hold at FF may not fall below, in ps.
# The floor is hold's own worst slack before the exchanges, or 3 ps if that
# is more: flat timing of the top reads hold inside a partition a few ps
# worse than the partition alone.
set setup_target   5.0
set hold_floor_min 3.0
set slvt_limit     28.0
set max_swaps      400

proc setup_wns {} { return [expr {1e12 * [sta::worst_slack_cmd max]}] }
proc figures {} {
  return [list [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] \
               [worst_slack -min -scene FF] [total_negative_slack -min -scene FF] \
               [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# ============================================================================
# Cells that may be exchanged
# ============================================================================

# Cells between the ports and the registers, and every net that they touch
set port_cells [dict create]
foreach cell [concat \
    [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
    [get_fanin  -to   [all_outputs]           -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}
set port_nets [dict create]
foreach name [dict keys $port_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set port_nets [$net getName] 1
    }
  }
}
puts "[dict size $port_cells] cells and [dict size $port_nets] nets between ports and registers"

# The SLVT twin of a combinational LVT or RVT cell off the clock and off the
# port paths, or "" where there is none.
proc twin_of {inst} {
  global port_cells port_nets
  if {[dict exists $port_cells [$inst getName]]} {
    return ""
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return ""
  }
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [dict exists $port_nets [$net getName]]} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# ============================================================================
# Exchanges
# ============================================================================

set before    [figures]
set share     [slvt_share]
set hold_floor [expr {max([lindex $before 2], $hold_floor_min)}]
if {[lindex $before 2] < $hold_floor_min} {
  set hold_floor [lindex $before 2]
}
set limits_before [lrange $before 4 5]

set swapped  {}
set refused  [dict create]
while {[llength $swapped] < $max_swaps} {
  set paths [find_timing_paths -path_delay max -scene SS -group_path_count 1 \
               -endpoint_path_count 1 -slack_max [expr {$setup_target * 1e-12}]]
  if {[llength $paths] == 0} {
    break
  }
  # The path's cells, slowest stage first
  set stages {}
  set previous ""
  foreach point [get_property [lindex $paths 0] points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        lappend stages [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  set done 0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    set inst [lindex $stage 1]
    if {[dict exists $refused [$inst getName]]} {
      continue
    }
    set twin [twin_of $inst]
    if {$twin eq ""} {
      continue
    }
    set old   [$inst getMaster]
    set slack [setup_wns]
    $inst swapMaster $twin
    set now [figures]
    if {[lindex $now 2] < $hold_floor
        || [lindex $now 4] > [lindex $limits_before 0]
        || [lindex $now 5] > [lindex $limits_before 1]
        || [slvt_share] > $slvt_limit
        || [setup_wns] < $slack - 0.05} {
      $inst swapMaster $old
      dict set refused [$inst getName] 1
      continue
    }
    lappend swapped [list [$inst getName] [$old getName] [$twin getName]]
    set done 1
    break
  }
  if {!$done} {
    break
  }
}

set after [figures]

set report [open $reports/vt_swap.rpt w]
puts $report "setup repair of $level by SLVT twins on extracted parasitics ($spef)\n"
puts $report [format "%-34s %10d" "unannotated drivers" $unannotated]
puts $report [format "%-34s %10d" "cells on port paths, kept" [dict size $port_cells]]
foreach label {"setup WNS at SS" "setup TNS at SS" "hold WNS at FF" "hold TNS at FF"} \
        b [lrange $before 0 3] a [lrange $after 0 3] {
  puts $report [format "%-34s %10.1f ps" "$label, before" $b]
  puts $report [format "%-34s %10.1f ps" "$label, after" $a]
}
puts $report [format "%-34s %10d" "slew violators, before" [lindex $before 4]]
puts $report [format "%-34s %10d" "slew violators, after" [lindex $after 4]]
puts $report [format "%-34s %10d" "cap violators, before" [lindex $before 5]]
puts $report [format "%-34s %10d" "cap violators, after" [lindex $after 5]]
puts $report [format "%-34s %10.1f %%" "SLVT share, before" $share]
puts $report [format "%-34s %10.1f %%" "SLVT share, after" [slvt_share]]
puts $report [format "%-34s %10d" "cells exchanged" [llength $swapped]]
puts $report [format "%-34s %10d" "exchanges refused" [dict size $refused]]
puts $report ""
foreach item $swapped {
  puts $report [format "  %-40s %-28s -> %s" {*}$item]
}
close $report

write_db $build_dir/7_vt.odb
