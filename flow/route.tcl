# ============================================================================
# route.tcl : global route, repair, antennas and detailed route
# ============================================================================

read_db build/$::env(LEVEL)/5_cts.odb
source flow/platform.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Fail the stage with a reason, after the reports written so far.
proc stop {reason} {
  puts "ROUTE FAILED: $reason"
  error $reason
}

set ::clock_tree_built 1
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

# Setup WNS and TNS at SS and hold WNS and TNS at FF, in ps.
proc timing_figures {} {
  return [list \
    [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] \
    [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
}

# The worst slack in ps of the paths that the arguments select, or "" for none.
proc path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set report [open $reports/route.rpt w]
puts $report "routing of $level on M2 to $top_layer, clock on $clock_layers\n"
close $report

# ============================================================================
# Global route
# ============================================================================

# The platform's adjustment of 0.25 holds on M2 to M4, which carry the cells'
# pins and the memories' pins. M5 and up carry no pin and their straps are
# already blockages, so 0.15 is held back there. Over the partition's centre
# macros M6 is the only layer across, and at 0.25 the route overflowed there
# by 64 (runs/04).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15

# Ten rounds of rip-up left an overflow of 6 on the partition, one M4 and
# five M5 edges at 44% usage overall; 15 rounds cleared it (run 06). Up to 40
# are allowed, and only a congested route takes them.
set started [clock seconds]
utl::teeStringBegin
set failed [catch {
  global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 40 \
    -allow_congestion -verbose
} message]
set global_log [utl::teeStringEnd]
if {$failed} {
  stop "global route: $message"
}

# Total overflow, the last column of the usage table that the router prints
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_log -> overflow]} {
  stop "no usage table in the global router's output"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set global_timing [timing_figures]

set report [open $reports/route.rpt a]
puts $report [format "%-34s %10d" "global route overflow" $overflow]
puts $report [format "%-34s %10d s" "global route time" [expr {[clock seconds] - $started}]]
foreach label {"setup WNS at SS" "setup TNS at SS" "hold WNS at FF" "hold TNS at FF"} value $global_timing {
  puts $report [format "%-34s %10.1f ps" "$label, global route" $value]
}
close $report

if {$overflow > 0} {
  stop "global route leaves an overflow of $overflow, see $reports/route_congestion.rpt"
}

# The top's partition trunk was balanced at the clock tree stage on placement
# estimates, and routed it brought the partitions' registers about 112 ps after
# the top's (run 05). It is balanced again here on the global routes.
if {$level eq "croaker_mau"} {
  source [file join flow route_top.tcl]
  balance_register_delay
}

# Clock nets belong to the tree. The repairs below otherwise buffer them: at
# the top, repair_design put a BUFx12f on the register tree's root net, which
# sat beside the clock root's peak of IR drop (run 05).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# ============================================================================
# Repair on global routes
# ============================================================================

# Wires estimated from global routes read worse than from placement. What
# misses here is repaired, and each repair is legalized inside an incremental
# global route, which routes again only the nets that it touched.
set cells_before [llength [$block getInsts]]

# Long nets extract about a quarter above their global-route estimate (a
# 55 um net from a scan flop: 28 fF against 22), and a slew just under the
# limit here ends over it at sign-off. Slew and capacitance are therefore
# repaired to 75% of their limits.
#
# At the top, an INVx1 drove a 145 um net from the crossbar to u_part0's
# flit_data pin at the partition's south end, read under 75% of the limit
# here and 354 ps extracted (run 05). Its nets are therefore buffered every
# 100 um as well.
if {$level eq "croaker_mau"} {
  set wire_args {-max_wire_length 100}
} else {
  set wire_args {}
}
repair_design -slew_margin 25 -cap_margin 25 {*}$wire_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

# repair_timing reroutes each net that it changes by incremental global
# route, which stopped with GRT-0232 at the top (run 05). Congestion is
# allowed there and judged once the repair's routes are complete.
estimate_parasitics -global_routing
grt::set_allow_congestion 1
# The partition's setup slack fell from +12.8 ps on global routes to -42.4 ps
# on extracted parasitics (run 05), so its margin covers that gap. The top's
# misses after routing came from its trunk, not from this estimate.
if {$level eq "mau_partition"} {
  set setup_margin 55.0
} else {
  set setup_margin 10.0
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# A scan flop's output drives its functional loads and the next flop's scan
# input on one net. Where that scan input misses hold, hold repair padded the
# shared net: in the final revision three hold buffers behind
# u_pipeline.p5_candidate[0], for a counter's scan input clocked 55 ps later,
# added 75 ps at SS to the result FIFO gates' enables (run 11). Each scan
# input under the hold margin at FF whose net has other loads is therefore
# given a buffer of its own first, so that hold repair pads the chain only.
# On the final partition's global routes this took setup after repair from
# -85.2 to -43.9 ps and hold from -11.9 to +8.8 ps (run 12 record, section 4).
set si_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set si_margin  10.0
set si_buffers 0
set branched   {}
set scan_log   ""

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  set net     [$scan_in getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
    continue
  }
  set slack [path_slack -to [get_pins "[$inst getName]/SI"] -path_delay min -scene FF]
  if {$slack ne "" && $slack < $si_margin} {
    lappend branched $inst
  }
}
# Every scan input's slack is read before any of them changes, and outside
# the incremental global route.
if {[llength $branched] > 0} {
  global_route -start_incremental
  foreach inst $branched {
    set scan_in [$inst findITerm SI]
    set net     [$scan_in getNet]
    set name    scan_branch_[incr si_buffers]
    set buffer  [odb::dbInst_create $block $si_master $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $scan_in disconnect
    $scan_in connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
  }
  detailed_placement
  # The setup repair's buffers are routed here too. On the base partition
  # this incremental route ended congested (GRT-0116, trial of run 13), so
  # congestion is allowed here as in the repair's route below, and judged
  # once the repairs' routes are complete.
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_scan.rpt
  set scan_log [utl::teeStringEnd]
  estimate_parasitics -global_routing
}
set report [open $reports/route.rpt a]
puts $report [format "%-34s %10d" "scan input branch buffers" $si_buffers]
close $report

repair_timing -hold -hold_margin 10.0
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_timing.rpt
set incremental_log [utl::teeStringEnd]

# The incremental route reroutes only the repaired nets, with few passes. At
# the top it left repaired nets running north over the partitions under the
# M7 straps (overflow 383, run 05), so a congested result is routed again
# from scratch and must then be free of overflow.
if {[string match *GRT-0115* $incremental_log] || [string match *GRT-0115* $scan_log]} {
  utl::teeStringBegin
  set failed [catch {
    global_route -congestion_report_file $reports/route_congestion_repaired.rpt -congestion_iterations 40 \
      -allow_congestion -verbose
  } message]
  set global_log [utl::teeStringEnd]
  if {$failed} {
    stop "global route after repair: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_log -> overflow]} {
    stop "no usage table in the global router's output after repair"
  }
  set report [open $reports/route.rpt a]
  puts $report [format "%-34s %10d" "overflow, route after repair" $overflow]
  close $report
  if {$overflow > 0} {
    stop "global route after repair leaves an overflow of $overflow"
  }
}

foreach net $clock_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
set repaired_timing [timing_figures]

set report [open $reports/route.rpt a]
foreach label {"setup WNS at SS" "setup TNS at SS" "hold WNS at FF" "hold TNS at FF"} value $repaired_timing {
  puts $report [format "%-34s %10.1f ps" "$label, after repair" $value]
}
puts $report [format "%-34s %10d" "cells added by repair" [expr {[llength [$block getInsts]] - $cells_before}]]
close $report

utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_log]} {
  stop "check_placement found illegal cells"
}
global_connect

# ============================================================================
# Detailed route
# ============================================================================

set started [clock seconds]
detailed_route \
  -output_drc  $reports/route_drc.rpt \
  -output_maze $build_dir/route_maze.log \
  -verbose 1
set detail_seconds [expr {[clock seconds] - $started}]

# Each marker in the router's report starts with its type.
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF carries no antenna rules and the library no diode,
# so there is nothing to repair. The check still runs, so that a LEF with
# rules stops the stage here instead of passing.
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]

set report [open $reports/route.rpt a]
puts $report [format "%-34s %10d s" "detailed route time" $detail_seconds]
puts $report [format "%-34s %10d" "detailed route violations" $violations]
puts $report [format "%-34s %10d" "nets over the antenna ratio" $antenna_nets]
close $report

write_db $build_dir/6_route.odb

if {$violations > 0} {
  stop "detailed route leaves $violations violations, see $reports/route_drc.rpt"
}
if {$antenna_nets > 0} {
  stop "$antenna_nets nets break the antenna rules, see $reports/route_antennas.rpt"
}
