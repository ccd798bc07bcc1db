# ============================================================================
# vt_swap.tcl : setup and hold repair by threshold flavour on the routed layout
# ============================================================================

# The post-route ECO estimates the nets that it changes, and on its worst
# path they came out about 65 ps slower once routed (run 07: +30.1 ps of
# setup on its estimates, -41.6 ps extracted). A cell exchanged for a twin of
# another threshold flavour keeps its footprint, its pins and every wire, so
# the extracted parasitics stay exact and no net is routed again.
#
# Setup: the cells of the paths that miss setup at SS, or come within the
# target, are exchanged for their SLVT twins, the slowest stage first.
# Hold: the cells of the paths that miss hold at FF are exchanged for their
# next slower twin (SLVT to LVT, LVT to RVT). Each exchange must keep hold at
# FF, setup at SS, the slew and capacitance limits and the specification's
# SLVT share (28% of cells), or it is undone.
#
# In the partition, the cells near its ports are left as they are: their
# delays, and the slews and loads that they pass on, make up the timing views
# on which the top is built. There only cells none of whose nets touch a cell
# between a port and a register are exchanged, so the views stay the same.
# At the top, the clock cells of the register delay chain and the macro
# leaves are exchanged for setup as well, after the data cells (below).

set from $::env(VT_FROM)
read_db build/$::env(LEVEL)/$from.odb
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

# A layout is extracted in a session of its own, since extraction reorders
# its wires and drops the router's patches.
proc extract_in_session {database spef} {
  global level
  file delete $spef
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "source flow/platform.tcl"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file \$platform_dir/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec env LEVEL=$level THREADS=[ord::thread_count] \
    openroad -exit -no_init -no_splash $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    stop "the extraction session wrote no $spef"
  }
}

# After the ECO, the ECO stage's own extraction of 7_eco.odb; otherwise one
# made here.
if {$from eq "7_eco"} {
  set spef $build_dir/7_eco.spef
} else {
  set spef $build_dir/7_vt_before.spef
  extract_in_session $build_dir/$from.odb $spef
}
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

# Setup target at SS and hold target at FF, in ps. Flat timing of the top
# reads hold inside a partition a few ps worse than the partition alone, so
# a setup exchange may not take hold below 3 ps, or below its own worst
# slack if that is less.
set setup_target   5.0
set hold_target    3.0
set slvt_limit     28.0
set max_swaps      400
set keep_port_paths [expr {$level eq "mau_partition"}]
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
if {$keep_port_paths} {
  foreach cell [concat \
      [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
      [get_fanin  -to   [all_outputs]           -only_cells -flat]] {
    dict set port_cells [get_full_name $cell] 1
  }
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

# The twin of a combinational cell off the clock and off the kept port paths,
# faster (SLVT, from LVT or RVT) or slower (LVT from SLVT, RVT from LVT), or
# "" where there is none.
proc twin_of {inst direction} {
  global port_cells port_nets
  if {[dict exists $port_cells [$inst getName]]} {
    return ""
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return ""
  }
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  if {$direction eq "faster"} {
    set twin_flavour [expr {$flavour eq "SL" ? "" : "SL"}]
  } else {
    set twin_flavour [dict get {SL L L R R ""} $flavour]
  }
  if {$twin_flavour eq ""} {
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
  set twin [[ord::get_db] findMaster $stem$twin_flavour]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# ============================================================================
# Exchanges
# ============================================================================

# The cells of the worst paths of one kind (max at SS, min at FF) that end
# within the target, up to 200 endpoints: for each path its stages' delays and
# cells, slowest first. Slacks and arrivals are in the library's ps.
proc worst_paths_stages {kind target} {
  global block
  if {$kind eq "max"} {
    set scene SS
  } else {
    set scene FF
  }
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -scene $scene -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $target] {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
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
    lappend found [lsort -real -decreasing -index 0 $stages]
  }
  return $found
}

set before     [figures]
set share      [slvt_share]
set limits_before [lrange $before 4 5]
set swapped    {}

# One exchange on the worst path of the kind, kept only if the figures hold:
# returns 1 when an exchange was kept.
proc exchange_one {kind setup_floor hold_floor} {
  global refused swapped limits_before slvt_limit setup_target hold_target
  if {$kind eq "max"} {
    set target $setup_target
    set direction faster
  } else {
    set target $hold_target
    set direction slower
  }
  foreach stage [concat {*}[worst_paths_stages $kind $target]] {
    set inst [lindex $stage 1]
    if {[dict exists $refused $kind,[$inst getName]]} {
      continue
    }
    set twin [twin_of $inst $direction]
    if {$twin eq ""} {
      continue
    }
    set old  [$inst getMaster]
    set was  [figures]
    $inst swapMaster $twin
    set now  [figures]
    if {$kind eq "max"} {
      set better [expr {[lindex $now 0] > [lindex $was 0] + 0.05
                        || ([lindex $now 0] >= [lindex $was 0] - 0.05 && [lindex $now 1] > [lindex $was 1] + 0.05)}]
    } else {
      set better [expr {[lindex $now 2] > [lindex $was 2] + 0.05
                        || ([lindex $now 2] >= [lindex $was 2] - 0.05 && [lindex $now 3] > [lindex $was 3] + 0.05)}]
    }
    if {!$better
        || [lindex $now 0] < $setup_floor
        || [lindex $now 2] < $hold_floor
        || [lindex $now 4] > [lindex $limits_before 0]
        || [lindex $now 5] > [lindex $limits_before 1]
        || [slvt_share] > $slvt_limit} {
      $inst swapMaster $old
      dict set refused $kind,[$inst getName] 1
      continue
    }
    lappend swapped [list $kind [$inst getName] [$old getName] [$twin getName]]
    return 1
  }
  return 0
}

set refused [dict create]

# Setup first, with hold kept at its target or its own worst slack
set hold_floor [expr {min([lindex $before 2], $hold_target)}]
while {[llength $swapped] < $max_swaps} {
  if {![exchange_one max -1e9 $hold_floor]} {
    break
  }
}

# Clock cells of the top, after the data cells: the register tree's delay
# chain (clock_register_delay*) and the macro clock leaves (clock_leaf_*)
# take their SLVT twins one at a time, leaves first, each kept under the
# rules of the data exchanges, until setup reaches its target. A faster
# chain moves every top register earlier against the partitions, and the
# port budgets with them, since those count from the register nearest the
# mean; a faster leaf moves its route macro's clock earlier. Every top
# register moves alike, so the port registers' band is kept. Run 14: the
# base top's route macros u_route0 and u_route1 were clocked 87 to 94 ps
# after the register mean, and u_part0's scan inputs, reached over three
# partitions from the north edge, missed by 18.7 ps.
set clock_cells {}
if {$level eq "croaker_mau"} {
  foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]] || [string match clock_register_delay* [$inst getName]]} {
      lappend clock_cells [list [$inst getName] $inst]
    }
  }
  set clock_cells [lmap entry [lsort -dictionary -index 0 $clock_cells] {lindex $entry 1}]
}
set progress 1
while {$progress && [lindex [figures] 0] < $setup_target && [llength $swapped] < $max_swaps} {
  set progress 0
  foreach inst $clock_cells {
    set name [$inst getName]
    set old  [$inst getMaster]
    if {[dict exists $refused clock,$name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$old getName] -> stem]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} {
      continue
    }
    set was [figures]
    $inst swapMaster $twin
    set now [figures]
    set better [expr {[lindex $now 0] > [lindex $was 0] + 0.05
                      || ([lindex $now 0] >= [lindex $was 0] - 0.05 && [lindex $now 1] > [lindex $was 1] + 0.05)}]
    if {!$better
        || [lindex $now 2] < $hold_floor
        || [lindex $now 4] > [lindex $limits_before 0]
        || [lindex $now 5] > [lindex $limits_before 1]
        || [slvt_share] > $slvt_limit} {
      $inst swapMaster $old
      dict set refused clock,$name 1
      continue
    }
    lappend swapped [list clock $name [$old getName] [$twin getName]]
    set progress 1
    break
  }
}
set after_setup [figures]

# Then hold, with setup kept at its target or its own worst slack
set setup_floor [expr {min([lindex $after_setup 0], $setup_target)}]
while {[llength $swapped] < $max_swaps} {
  if {![exchange_one min $setup_floor -1e9]} {
    break
  }
}

set after [figures]

set report [open $reports/vt_swap.rpt w]
puts $report "setup and hold repair of $level by threshold twins on extracted parasitics ($spef)\n"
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
set setup_count [llength [lsearch -all -index 0 $swapped max]]
puts $report [format "%-34s %10d" "cells exchanged for setup" $setup_count]
set clock_count [llength [lsearch -all -index 0 $swapped clock]]
puts $report [format "%-34s %10d" "clock cells exchanged for setup" $clock_count]
puts $report [format "%-34s %10d" "cells exchanged for hold" [expr {[llength $swapped] - $setup_count - $clock_count}]]
puts $report [format "%-34s %10d" "exchanges tried and undone" [dict size $refused]]
puts $report ""
foreach item $swapped {
  puts $report [format "  %-5s %-40s %-28s -> %s" {*}$item]
}
close $report

write_db $build_dir/7_vt.odb
