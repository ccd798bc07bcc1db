# ============================================================================
# route_top.tcl : the top's register tree balanced to the partitions on
# global routes
# ============================================================================

# cts_top.tcl balances the partition trunk against the top's register tree on
# placement estimates, with the clock wires estimated on M7. Routed, the trunk
# runs on M5 to M7 around the partitions, and the partitions' registers came
# about 112 ps after the top's register mean (run 05). On global routes the
# same trunk reads 110 to 150 ps late, against 0 to 3 ps on placement
# estimates. The chain of buffers ahead of the register tree
# (clock_register_delay0 and on, beside the clock port) is therefore
# lengthened here until the register mean meets the partitions' mean on
# global routes, within half a cell's step.

set register_delay_cell      BUFx4_ASAP7_75t_L
# One BUFx4 of the chain at SS, from the chain's cells in run 05's reports
# (25.5 to 26.6 ps); later rounds take the step that they measure.
set register_delay_step      25.0
set register_balance_corner  SS
set register_balance_rounds  4

# Mean clock arrival at the partition's registers, written with its views, in ps
proc view_insertion {corner} {
  set path $::views_dir/mau_partition_$corner.insertion
  if {![file exists $path]} {
    stop "no insertion delay of the partition at $corner"
  }
  set channel [open $path]
  set lines   [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
  close $channel
  if {[llength $lines] != 1 || ![string is double -strict [lindex $lines 0]]} {
    stop "$path holds no single insertion delay"
  }
  return [lindex $lines 0]
}

# The partitions' clock pins, {instance pin}
proc partition_clock_pins {} {
  set found {}
  foreach cell [get_cells -quiet -filter "ref_name==mau_partition" *] {
    set pins [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $pins] != 1} {
      stop "partition [get_full_name $cell] has [llength $pins] clock pins, where one is expected"
    }
    lappend found [get_full_name [lindex $pins 0]]
  }
  if {[llength $found] == 0} {
    stop "no mau_partition instance is found on the top"
  }
  return $found
}

# Register mean and each partition's registers against it, in ps at the
# balance corner: {mean offsets}, offsets as {pin ps}.
proc balance_measure {{corner ""}} {
  global register_balance_corner
  if {$corner eq ""} {
    set corner $register_balance_corner
  }
  # Cells added by odb after an estimate leave the estimator's invalid set
  # filled, and the next repair stops with EST-0104. An estimate from
  # placement ahead of the one from global routes empties it (measured on
  # run 06's trial: repair_design failed after the global-route estimate
  # alone and passed after both).
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set insertion [view_insertion $corner]
  set offsets  {}
  set clock    {}
  foreach name [partition_clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {[dict size $arrivals] != 1} {
      stop "partition clock pin $name is reached by [dict size $arrivals] clocks"
    }
    set clock [lindex [dict keys $arrivals] 0]
    dict set offsets $name [expr {1e12 * [dict get $arrivals $clock $corner] + $insertion}]
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    stop "no register is clocked by $clock"
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend values [expr {1e12 * [dict get $corners $corner]}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict for {name ps} $offsets {
    dict set offsets $name [expr {$ps - $mean}]
  }
  return [list $mean $offsets]
}

proc mean_offset {offsets} {
  set values [dict values $offsets]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The chain's cells in order
proc register_delay_chain {} {
  set chain {}
  for {set index 0} {1} {incr index} {
    set inst [[ord::get_db_block] findInst clock_register_delay$index]
    if {$inst eq "NULL"} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

# One more cell ahead of the chain's first cell, beside it. The chain's last
# cell drives the long net to the register tree's root, and the incremental
# route that follows an edit of that net moved its delay by -4 to +40 ps in
# the trials of run 06; the nets at the chain's head are short.
proc lengthen_register_delay {} {
  global register_delay_cell
  set block  [ord::get_db_block]
  set chain  [register_delay_chain]
  if {[llength $chain] == 0} {
    stop "the top has no register delay chain (clock_register_delay0) to balance with"
  }
  set first  [lindex $chain 0]
  set input  [[$first findITerm A] getNet]
  set master [[ord::get_db] findMaster $register_delay_cell]
  set name   clock_register_delay[llength $chain]
  set inst   [odb::dbInst_create $block $master $name]
  lassign [$first getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
}

proc balance_register_delay {} {
  global register_delay_step register_balance_rounds reports
  lassign [balance_measure] mean offsets
  set first_chain  [llength [register_delay_chain]]
  set first_offset [mean_offset $offsets]
  set report [open $reports/route.rpt a]
  puts $report "partition registers against the top's register mean on global routes, ps at SS"
  puts $report [format "  %-30s %8.1f" "register mean, before" $mean]
  dict for {name ps} $offsets {
    puts $report [format "  %-30s %8.1f" "$name, before" $ps]
  }
  close $report

  # The chain only grows: taking a cell out would destroy its net. The first
  # round adds 60% of the offset at the assumed step, and each later round
  # the rounded rest at the measured step. Run 07's first attempt added the
  # whole offset of 245 ps at once, at 30.7 ps a cell where 25 were assumed,
  # and overshot to -61.8 ps.
  for {set round 0} {$round < $register_balance_rounds} {incr round} {
    set offset [mean_offset $offsets]
    if {$round == 0} {
      set count [expr {max(1, int(floor(0.6 * $offset / $register_delay_step)))}]
    } else {
      set count [expr {round($offset / $register_delay_step)}]
    }
    if {$offset < $register_delay_step / 2.0 || $count <= 0} {
      break
    }
    global_route -start_incremental
    for {set index 0} {$index < $count} {incr index} {
      lengthen_register_delay
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    lassign [balance_measure] mean offsets
    set moved [expr {($offset - [mean_offset $offsets]) / $count}]
    puts [format "register delay round %d: +%d cells, %.1f ps a cell, partitions %.1f ps from the mean" \
      $round $count $moved [mean_offset $offsets]]
    # A measured step outside 15 to 40 ps is taken as the reroute's noise,
    # not as the cell's delay.
    if {$moved >= 15.0 && $moved <= 40.0} {
      set register_delay_step $moved
    }
  }

  set report [open $reports/route.rpt a]
  puts $report [format "  %-30s %8d" "register delay cells, before" $first_chain]
  puts $report [format "  %-30s %8d" "register delay cells, after" [llength [register_delay_chain]]]
  puts $report [format "  %-30s %8.1f" "register mean, after" $mean]
  dict for {name ps} $offsets {
    puts $report [format "  %-30s %8.1f" "$name, after" $ps]
  }
  # FF is not balanced: the trunk's wire delay scales less with the corner
  # than the chain's cells. Its offsets are reported for the hold repair.
  lassign [balance_measure FF] fast_mean fast_offsets
  puts $report [format "  %-30s %8.1f" "register mean at FF, after" $fast_mean]
  dict for {name ps} $fast_offsets {
    puts $report [format "  %-30s %8.1f" "$name at FF, after" $ps]
  }
  close $report
  if {abs([mean_offset $offsets]) > $register_delay_step} {
    stop [format "partitions stay %.1f ps from the register mean after balancing" [mean_offset $offsets]]
  }
}
