# ============================================================================
# cts.tcl : clock tree, macro clock leaves and post-tree repair
# ============================================================================

# TT joins the flow's corners here, for the clock slew report.
set ::env(CORNERS) {SS FF TT}

read_db build/$::env(LEVEL)/4_place.odb
source flow/platform.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# Fail the stage with a reason, after the reports written so far.
proc stop {reason} {
  puts "CTS FAILED: $reason"
  error $reason
}

read_sdc $sdc_file

# The top's clock nets, its trunk to the partitions among them, run on M5
# to M7. Over the partitions' abstracts only M7 is free. On M6 and M7 alone
# the first global routes overflowed by 821 where vertical clock nets met
# the M7 straps (run 05), so M5 adds vertical tracks in the strips.
if {$level eq "mau_partition"} {
  set top_layer    M6
  set clock_layers M4-M6
} else {
  set top_layer    M7
  set clock_layers M5-M7
}
set_routing_layers -signal M2-$top_layer -clock $clock_layers
if {$level eq "croaker_mau"} {
  set_wire_rc -clock -layer M7
}

set started [clock seconds]

# ============================================================================
# Macro clock leaves
# ============================================================================

# Every clock pin of a memory macro gets a buffer of its own beside the pin.
# The buffers stay off the clock while the tree is built: otherwise the tree
# builder hangs the 25 fF pins on register leaves, or puts them on a macro
# tree of their own that it balances with delay chains. They join the
# register tree once it stands.
set leaf_cell   BUFx4_ASAP7_75t_L
set leaf_master [[ord::get_db] findMaster $leaf_cell]
set leaf_gap    [expr {round(3.0 * $dbu)}]

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mau_partition"} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set pin_name [get_property $pin lib_pin_name]
    set iterm    [$inst findITerm $pin_name]
    set root_net [$iterm getNet]
    if {$root_net eq "NULL"} {
      stop "clock pin [$inst getName]/$pin_name is unconnected"
    }

    # The buffer stands on the logic side of the pin, which the macro's
    # orientation turned to face the logic.
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - $leaf_gap - [$leaf_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $leaf_gap}]
    }

    set name clock_leaf_[string map {. _ / _} [$inst getName]]_$pin_name
    set leaf [odb::dbInst_create $block $leaf_master $name]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf_net
    [$leaf findITerm Y] connect $leaf_net
    lappend leaves [list $leaf $root_net $iterm]
  }
}
puts [format "%-34s %10d" "macro clock leaves" [llength $leaves]]

# ============================================================================
# Register tree
# ============================================================================

# The top's partition clock pins are taken off the clock before the tree is
# built, so that their insertion delay does not set the registers' latency.
# Their own trunk follows once the register tree stands. The script is named
# as the top's input in the Makefile.
if {$level eq "croaker_mau"} {
  source [file join flow cts_top.tcl]
  partition_clocks_off
}

# The top's registers stand in narrow strips around the partition column.
# With the default clusters (up to 30 sinks within 50 um) its leaf nets
# reached across the strips, the repair buffered them afterwards, and the
# registers behind those buffers came late. Clusters of 10 sinks within
# 30 um stay inside a strip.
if {$level eq "croaker_mau"} {
  set cluster_args {-sink_clustering_size 10 -sink_clustering_max_diameter 30}
} else {
  set cluster_args {}
}

# The tree builder's dummy loads stop it on this platform (CTS-0118, no
# master for the dummy inverter), so they are left out.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets \
  {*}$cluster_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Tree queries
# ============================================================================

# A buffer or inverter of the tree, as opposed to a clock gate or a sink.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Leaf buffers of the ungated tree below a root net, those that drive a
# register clock pin, each with the net that feeds it.
proc ungated_tree {root_net} {
  set nets    [list $root_net]
  set leaf_of {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_cell $inst] || [string match clock_leaf_* [$inst getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL" || [lsearch -exact $nets $output] >= 0} {
        continue
      }
      lappend nets $output
      foreach load [$output getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![is_tree_cell $load_inst] &&
            ![string match ICG* [[$load_inst getMaster] getName]]} {
          dict set leaf_of $inst $net
          break
        }
      }
    }
  }
  return $leaf_of
}

# {corner {min mean max}} of the register clock arrivals of one clock, in ps.
proc register_arrivals {clock} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    return {}
  }
  set found {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner seconds} $corners {
      dict lappend found $corner [expr {1e12 * $seconds}]
    }
  }
  set figures {}
  dict for {corner values} $found {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set figures $corner [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  return $figures
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_name $clock]
      }
    }
  }
  stop "no clock is defined on $port"
}

# Arrival in ps of a pin's rising edge less the registers' mean, {corner ps}.
proc offsets_from {pin clock means} {
  set offsets {}
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
    dict set offsets $corner [expr {1e12 * $seconds - [dict get $means $corner]}]
  }
  return $offsets
}

proc largest {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

# ============================================================================
# Registers on branch nets
# ============================================================================

# The tree builder hangs a cluster of one register straight on a branch net,
# where at the top it can sit tens of um from the branch buffer and break the
# clock slew limit. Each such register moves onto the nearest leaf net of its
# own tree.
proc tree_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if {$level eq "croaker_mau"} {
  set register_clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set register_clock_pins [$inst findITerm [get_property $pin lib_pin_name]] 1
    }
  }

  # Leaf nets, with their root and driver, and registers on branch nets
  set leaf_nets {}
  set branch_registers {}
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers {}
    set branches  0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_tree_cell [$iterm getInst]]} {
        incr branches
      } elseif {[dict exists $register_clock_pins $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    if {$branches == 0} {
      lappend leaf_nets [list $net [tree_root $net] $inst]
    } else {
      lappend branch_registers {*}$registers
    }
  }

  foreach iterm $branch_registers {
    set root [tree_root [$iterm getNet]]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach entry $leaf_nets {
      lassign $entry net leaf_root driver
      if {$leaf_root ne $root} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest          $net
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      stop "no leaf net of its tree for [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $nearest
  }
  puts [format "%-34s %10d" "registers moved off branch nets" [llength $branch_registers]]
  estimate_parasitics -placement
}

# ============================================================================
# Gated branches
# ============================================================================

# The clock gate of each register, or "" for a register on the free tree.
proc gate_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net  [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_tree_cell $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The tree builder balances a clock gate's branch only coarsely against the
# free registers, and the paths into an early branch lose the difference: the
# reduction's pair registers came 25 ps early at SS and held the worst setup
# path. A gate whose registers arrive more than the tolerance before the mean
# gets a buffer in front of its clock pin, and another while that holds.
set delay_cell      BUFx4_ASAP7_75t_L
set delay_master    [[ord::get_db] findMaster $delay_cell]
set delay_tolerance 10.0
set delay_count     0

set gates {}
foreach clock [lmap one [all_clocks] {get_name $one}] {
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set gate [gate_of $pin]
    if {$gate ne ""} {
      dict lappend gates $gate $pin
      dict set gate_clock $gate $clock
    }
  }
}

for {set round 0} {$round < 3} {incr round} {
  set means    {}
  set inserted 0
  dict for {gate pins} $gates {
    set clock [dict get $gate_clock $gate]
    if {![dict exists $means $clock]} {
      dict set means $clock [lindex [dict get [register_arrivals $clock] SS] 1]
    }
    set arrivals [lmap pin $pins {expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock SS]}}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean >= [dict get $means $clock] - $delay_tolerance} {
      continue
    }
    set name   clock_delay_[string map {\\ {} . _ / _ [ _ ] _} [$gate getName]]_$round
    set buffer [odb::dbInst_create $block $delay_master $name]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input   [$gate findITerm CLK]
    set net     [$input getNet]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    incr inserted
  }
  incr delay_count $inserted
  estimate_parasitics -placement
  if {$inserted == 0} {
    break
  }
}
puts [format "%-34s %10d" "clock gate delay buffers" $delay_count]

# ============================================================================
# Leaves onto the tree
# ============================================================================

# Each macro leaf starts on the net that feeds the register leaf buffer
# nearest to it. While the macro pin then arrives after the registers' mean,
# the leaf moves one net up that buffer's path towards the root, and it stays
# on whichever of the last two nets lands the pin nearer the mean.
set tree_leaves {}
set climbs      {}
foreach entry $leaves {
  lassign $entry leaf root_net iterm
  if {![dict exists $tree_leaves $root_net]} {
    dict set tree_leaves $root_net [ungated_tree $root_net]
  }
  lassign [$leaf getLocation] x y
  set nearest ""
  set nearest_distance 0
  dict for {buffer net} [dict get $tree_leaves $root_net] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest          $net
      set nearest_distance $distance
    }
  }

  set path {}
  set net [expr {$nearest eq "" ? $root_net : $nearest}]
  while {$net ne "NULL"} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set clock [clock_of_port [[lindex [$root_net getBTerms] 0] getName]]
  [$leaf findITerm A] connect [lindex $path 0]
  dict set climbs $leaf [dict create path $path step 0 pin $pin clock $clock done 0 last {}]
}

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  set moved 0
  dict for {leaf climb} $climbs {
    dict with climb {
      if {$done} {
        continue
      }
      if {![dict exists $means $clock]} {
        dict set means $clock [dict map {corner figures} [register_arrivals $clock] {lindex $figures 1}]
      }
      set offsets [offsets_from $pin $clock [dict get $means $clock]]
      set input [$leaf findITerm A]
      if {$last ne "" && [largest $last] < [largest $offsets]} {
        incr step -1
        $input disconnect
        $input connect [lindex $path $step]
        set done 1
      } elseif {[dict get $offsets SS] > 0 && $step + 1 < [llength $path]} {
        incr step
        $input disconnect
        $input connect [lindex $path $step]
        set last $offsets
        incr moved
      } else {
        set done 1
      }
    }
    dict set climbs $leaf $climb
  }
  if {$moved == 0} {
    break
  }
}

if {$level eq "croaker_mau"} {
  partition_clocks_on
}
estimate_parasitics -placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets count from the registers' mean arrival once the tree stands,
# so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file

detailed_placement
estimate_parasitics -placement

set tree_seconds [expr {[clock seconds] - $started}]

# ============================================================================
# Clock gates with late enables
# ============================================================================

# A clock gate's clock pin sits above the tree that it drives, so the check
# of its enable closes that tree's delay before the registers' edge. In the
# final revision the result FIFO's gates were clocked 88 to 129 ps before the
# registers' mean at SS, and their enables, decided by the merge in P5, missed
# setup by 23.75 ps after the ECO (run 11); their registers had 590 ps of
# setup to spare onwards and 45 ps of hold at FF. A gate whose enable misses
# the route stage's setup margin on placement estimates therefore gets a
# buffer ahead of its clock pin, up to three, while the setup from its
# registers at SS keeps 100 ps to give. Hold into them is repaired below on
# the data paths. On the final partition, with the scan input buffers of
# the route stage, setup after repair on global routes came to -5.7 ps
# against -43.9 ps without this step (run 13 record, trial).
#
# The port budgets hold port registers to 5% of the period from the mean.
# A gate that clocks one takes a buffer only while its latest port register
# stays a buffer's delay and a margin inside that band. Run 13 compared the
# database's escaped names with the timer's, found no port register behind
# any gate, and gave g_entry[2] of the result FIFO three buffers: its data
# register u_result.u_fifo.g_entry[2].data[16], ahead of res_data through
# the read multiplexer, signed off 53.7 ps after the mean against 47.15 ps.
source flow/port_registers.tcl

set gate_cell        BUFx4_ASAP7_75t_L
set gate_master      [[ord::get_db] findMaster $gate_cell]
set gate_target      [expr {$level eq "mau_partition" ? 55.0 : 10.0}]
set gate_setup_spare 100.0
set gate_delay       26.0
set gate_port_margin 10.0

# The worst slack in ps of the paths that the arguments select, or "" for none.
proc path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# The clock pins of the sinks below a gate's output, through tree cells and
# gates below it.
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend sinks {*}[gate_sinks [[$inst getFirstOutput] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[gate_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set port_clock_pins [lmap pin [port_registers] {get_full_name $pin}]
set gate_rows       {}
set gate_buffers    0
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  set chosen   {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set name   [$gate getName]
    set enable [path_slack -to [get_pins $name/ENA] -path_delay max -scene SS]
    if {$enable eq "" || $enable >= $gate_target} {
      continue
    }
    set clock_pins {}
    set data_pins  {}
    set port_pins  {}
    foreach iterm [gate_sinks [[$gate findITerm GCLK] getNet]] {
      set inst [[$iterm getInst] getName]
      set pin  "$inst/[[$iterm getMTerm] getName]"
      set sta_pin [get_pins $pin]
      if {[get_full_name $sta_pin] in $port_clock_pins} {
        lappend port_pins $sta_pin
      }
      lappend clock_pins $sta_pin
      foreach data [[$iterm getInst] getITerms] {
        if {[$data isInputSignal] && $data ne $iterm && [$data getNet] ne "NULL" &&
            [[$data getNet] getSigType] eq "SIGNAL"} {
          lappend data_pins [get_pins "$inst/[[$data getMTerm] getName]"]
        }
      }
    }
    if {[llength $clock_pins] == 0} {
      continue
    }
    set setup_from [path_slack -from $clock_pins -path_delay max -scene SS]
    if {$setup_from eq ""} {
      set setup_from 1e6
    }
    set hold_into ""
    if {[llength $data_pins] > 0} {
      set hold_into [path_slack -to $data_pins -path_delay min -scene FF]
    }
    if {$hold_into eq ""} {
      set hold_into 1e6
    }
    if {![dict exists $gate_rows $name]} {
      dict set gate_rows $name [list $enable $setup_from $hold_into [llength $clock_pins] 0]
    }
    if {$setup_from < $gate_setup_spare} {
      continue
    }
    if {[llength $port_pins] > 0} {
      if {![dict exists $gate_clock $gate]} {
        continue
      }
      set clock [dict get $gate_clock $gate]
      set mean  [lindex [dict get [register_arrivals $clock] SS] 1]
      set band  [expr {0.05 * [get_property [get_clocks $clock] period]}]
      set late  [tcl::mathfunc::max {*}[lmap pin $port_pins {
        expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock SS] - $mean}}]]
      if {$late + $gate_delay + $gate_port_margin > $band} {
        continue
      }
    }
    lappend chosen $gate
  }
  # Timing is read for every gate before any of them changes.
  foreach gate $chosen {
    set name [$gate getName]
    set buffer_name clock_skew_[string map {\\ {} . _ / _ [ _ ] _} $name]_$round
    set buffer [odb::dbInst_create $block $gate_master $buffer_name]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input   [$gate findITerm CLK]
    set net     [$input getNet]
    set delayed [odb::dbNet_create $block ${buffer_name}_net]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    dict set gate_rows $name [lreplace [dict get $gate_rows $name] 4 4 \
      [expr {[lindex [dict get $gate_rows $name] 4] + 1}]]
    incr inserted
  }
  detailed_placement
  estimate_parasitics -placement
  incr gate_buffers $inserted
  if {$inserted == 0} {
    break
  }
}

# Each gate whose enable missed: its figures before the first buffer, the
# buffers it took and its enable's slack after them.
set report [open $reports/cts_gates.rpt w]
puts $report "clock gates whose enable missed $gate_target ps at SS on placement estimates, ps\n"
puts $report [format "%-56s %8s %8s %8s %6s %8s %8s" gate enable setup hold sinks buffers after]
dict for {name row} $gate_rows {
  lassign $row enable setup_from hold_into sinks buffers
  set after [path_slack -to [get_pins $name/ENA] -path_delay max -scene SS]
  puts $report [format "%-56s %8.1f %8.1f %8.1f %6d %8d %8.1f" $name $enable $setup_from $hold_into $sinks $buffers $after]
}
close $report

# ============================================================================
# Clock figures
# ============================================================================

set corners_reported {SS FF TT}

# Arrival in ps of the rising edge at a pin, {clock {corner ps}}.
proc pin_arrival {pin} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner seconds} $corners {
      dict set found $clock $corner [expr {1e12 * $seconds}]
    }
  }
  return $found
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 2]
}

proc timing_figures {} {
  return [list \
    [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] \
    [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
}

set report [open $reports/cts.rpt w]

puts $report "clock tree of $level, [llength $leaves] macro clock leaves, built in $tree_seconds s\n"

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[is_tree_cell $inst] && [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
puts $report [format "%-34s %10d" "clock tree cells" $clock_buffers]
puts $report [format "%-34s %10d" "clock gate delay buffers" $delay_count]
puts $report [format "%-34s %10d" "clock gate skew buffers" $gate_buffers]

# Insertion delay and skew of the registers
puts $report "\nregister clock arrival, ps"
puts $report [format "%-8s %-6s %8s %8s %8s %8s" clock corner min mean max skew]
set register_mean {}
foreach clock [lmap one [all_clocks] {get_name $one}] {
  set figures [register_arrivals $clock]
  foreach corner $corners_reported {
    if {![dict exists $figures $corner]} {
      continue
    }
    lassign [dict get $figures $corner] low mean high
    dict set register_mean $clock $corner $mean
    puts $report [format "%-8s %-6s %8.1f %8.1f %8.1f %8.1f" $clock $corner $low $mean $high [expr {$high - $low}]]
  }
}

# Macro clock pins against the registers of their clock (R8)
puts $report "\nmacro clock pins against the register mean, ps"
puts $report [format "%-36s %8s %8s %8s %8s %8s %8s %8s" pin SS "SS off" FF "FF off" TT "TT off" "TT slew"]
set macro_offset 0.0
foreach entry $leaves {
  lassign $entry leaf root_net iterm
  set name  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin   [get_pins $name]
  set line  [format "%-36s" $name]
  dict for {clock corners} [pin_arrival $pin] {
    foreach corner $corners_reported {
      set arrival [dict get $corners $corner]
      set offset  [expr {$arrival - [dict get $register_mean $clock $corner]}]
      set macro_offset [expr {max($macro_offset, abs($offset))}]
      append line [format " %8.1f %8.1f" $arrival $offset]
    }
  }
  append line [format " %8s" [pin_slew $pin TT]]
  puts $report $line
}
puts $report [format "%-34s %10.1f ps" "largest macro offset" $macro_offset]

# Partitions at the top: the clock reaches their registers at the pin's
# arrival plus their mean insertion delay, written with their views (the
# figure that the trunk balances). The timing model's max_clock_tree_path is
# the latest register's, 64 ps after the mean at SS once the partition's gate
# step delays gated registers (run 14), and made every partition read out of
# band. A partition's port registers keep their own band to its mean, which
# its own sign-off judges.
proc view_insertion {corner} {
  return [partition_insertion $corner]
}

set partitions [get_cells -quiet -filter "ref_name==mau_partition" *]
if {[llength $partitions] > 0} {
  puts $report "\npartition registers against the top's register mean, ps"
  puts $report [format "%-36s %8s %8s %8s %8s %8s %8s" pin SS "SS off" FF "FF off" TT "TT off"]
  foreach partition $partitions {
    set pin  [get_pins [get_full_name $partition]/clk]
    set line [format "%-36s" [get_full_name $pin]]
    foreach corner $corners_reported {
      set arrival [expr {[dict get [pin_arrival $pin] clk $corner] + [view_insertion $corner]}]
      append line [format " %8.1f %8.1f" $arrival [expr {$arrival - [dict get $register_mean clk $corner]}]]
    }
    puts $report $line
  }
}

# Clock pin slew at TT against the sign-off limit of 60 ps
set slew_limit 60.0
set worst_slew 0.0
set worst_pin  ""
set over       0
set clock_pins [get_pins -of_objects [get_cells *] -filter "is_clock==1"]
foreach pin $clock_pins {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [pin_slew $pin TT]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
puts $report "\nclock pin slew at TT"
puts $report [format "%-34s %10.1f ps at %s" "worst" $worst_slew $worst_pin]
puts $report [format "%-34s %10d of %d" "pins over $slew_limit ps" $over [llength $clock_pins]]

# Port registers against the mean, as sign-off judges them: 5% of the period
puts $report "\nport registers against the register mean, ps"
set port_pins [port_registers]
foreach clock [lmap one [all_clocks] {get_name $one}] {
  set bar [expr {0.05 * [get_property [get_clocks $clock] period]}]
  foreach corner $corners_reported {
    set worst 0.0
    set worst_name ""
    set over 0
    foreach pin $port_pins {
      set arrival [pin_arrival $pin]
      if {![dict exists $arrival $clock $corner]} {
        continue
      }
      set latency [dict get $arrival $clock $corner]

      # A partition's registers come its mean insertion delay after its pin.
      if {[get_property [$pin instance] ref_name] eq "mau_partition"} {
        set latency [expr {$latency + [view_insertion $corner]}]
      }
      set offset [expr {abs($latency - [dict get $register_mean $clock $corner])}]
      if {$offset > $bar} {
        incr over
      }
      if {$offset > $worst} {
        set worst $offset
        set worst_name [get_full_name $pin]
      }
    }
    set verdict [expr {$over == 0 ? "within" : "OUT OF BAND"}]
    puts $report [format "%-8s %-6s %8.1f of %6.1f  %4d of %4d  %-11s %s" \
                    $clock $corner $worst $bar $over [llength $port_pins] $verdict $worst_name]
  }
}

puts $report "\nreport_clock_skew"
close $report
foreach corner {SS FF} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $reports/cts.rpt
}

# ============================================================================
# Timing repair
# ============================================================================

# Setup is repaired at SS with a margin for routing, hold at FF with a margin
# for the top's flat timing, which reads a few ps worse than the block alone.
set setup_margin 20.0
set hold_margin  10.0


set before [timing_figures]
set cells_before [llength [$block getInsts]]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The platform bars every *xp* cell, the hold buffers among them. Freed for
# hold repair, each of them stands in for several BUFx2.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring

utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_log]} {
  stop "check_placement found illegal cells"
}

estimate_parasitics -placement
set after [timing_figures]

set report [open $reports/cts.rpt a]
puts $report "\ntiming before and after repair, ps"
puts $report [format "%-22s %10s %10s" "" before after]
foreach label {"setup WNS at SS" "setup TNS at SS" "hold WNS at FF" "hold TNS at FF"} old $before new $after {
  puts $report [format "%-22s %10.1f %10.1f" $label $old $new]
}
puts $report [format "%-22s %10d" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
close $report

report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/cts.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $reports/cts.rpt

foreach {label value} [list "setup WNS at SS" [lindex $after 0] "setup TNS at SS" [lindex $after 1] \
                            "hold WNS at FF" [lindex $after 2]] {
  puts [format "%-34s %10.1f ps" $label $value]
}

# ============================================================================
# Supplies and database
# ============================================================================

# Tree, leaf and repair buffers join the rails.
global_connect

write_db $build_dir/5_cts.odb
