# ============================================================================
# eco.tcl : post-route repair of slew, setup and hold
# ============================================================================

# The first round repairs the routed database. A net that the repair builds
# is timed on estimated parasitics until it is routed, so a round can leave
# new slew misses that only the extraction after it shows (run 14's final
# partition: 14 pins of one new net, 332 ps against 320). A second round,
# in a session of its own, then splits each net whose loads are over the
# slew limit on the first round's extraction, and writes the stage's
# results again.
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
} else {
  set eco_round 1
}
if {$eco_round == 1} {
  read_db build/$::env(LEVEL)/6_route.odb
} else {
  read_db build/$::env(LEVEL)/7_eco.odb
}
source flow/platform.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
set begun   [clock seconds]
file mkdir $reports

# Fail the stage with a reason, after the reports written so far.
proc stop {reason} {
  puts "ECO FAILED: $reason"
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
set_global_routing_layer_adjustment M2-$top_layer 0.25

# ============================================================================
# Figures
# ============================================================================

# Setup WNS and TNS at SS and hold WNS and TNS at FF, in ps.
proc timing_figures {} {
  return [list \
    [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] \
    [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
}

# Pins over one limit (max_slew or max_capacitance) at one corner, read from
# the timer's report. The pins found at SS and FF together must match the
# timer's own count over both corners, so that a changed report format stops
# the stage instead of reading as zero.
proc limit_violators {check scene} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $scene
  set text [sta::redirect_string_end]

  set pins [regexp -all -inline -line {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)$} $text]
  set names {}
  foreach {line pin} $pins {
    lappend names $pin
  }
  if {[llength $names] != [regexp -all {\(VIOLATED\)} $text]} {
    stop "unreadable $check report at $scene"
  }
  return $names
}

proc limit_figures {} {
  set counts {}
  foreach check {max_slew max_capacitance} {
    set both {}
    foreach scene {SS FF} {
      set names [limit_violators $check $scene]
      lappend counts [llength $names]
      lappend both {*}$names
    }
    set total [sta::${check}_violation_count]
    if {[llength [lsort -unique $both]] != $total} {
      stop "$check report lists [llength [lsort -unique $both]] pins, the timer counts $total"
    }
  }
  return $counts
}

# SLVT share of the standard cells, tap cells included.
proc slvt_share {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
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

proc write_figures {file stage timing limits share} {
  set report [open $file a]
  foreach label {"setup WNS at SS" "setup TNS at SS" "hold WNS at FF" "hold TNS at FF"} value $timing {
    puts $report [format "%-34s %10.1f ps" "$label, $stage" $value]
  }
  foreach label {"max slew violators at SS" "max slew violators at FF" \
                 "max cap violators at SS" "max cap violators at FF"} value $limits {
    puts $report [format "%-34s %10d" "$label, $stage" $value]
  }
  puts $report [format "%-34s %10.1f %%" "SLVT share of cells, $stage" $share]
  close $report
}

# Every net with wires must carry extracted parasitics, and so must the nets
# routed in another session. Drivers of unloaded nets (spare macro outputs,
# unused input bits) have none and are let pass.
proc check_annotation {block {routed_elsewhere {}}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $text -> missing listed partial]} {
    stop "unreadable parasitic annotation report"
  }
  set drivers [regexp -all -inline -line {^ +\S+$} $listed]
  if {[llength $drivers] != $missing || $partial > 0} {
    puts $text
    stop "$missing unannotated and $partial partially annotated drivers"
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
    if {$net ne "NULL"
        && ([$net getWire] ne "NULL" || [$net getName] in $routed_elsewhere)} {
      stop "the routed net [$net getName] has no extracted parasitics"
    }
  }
}

# ============================================================================
# Parasitics before repair
# ============================================================================

# Extraction reorders the wires in the database and drops the router's
# patches, so a database is extracted only in a session of its own, after it
# has been written.
proc extract_in_session {database spef} {
  global build_dir level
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

if {$eco_round == 1} {
  set before_spef $build_dir/7_eco_before.spef
  extract_in_session build/$level/6_route.odb $before_spef
  set report [open $reports/eco.rpt w]
  puts $report "post-route repair of $level, extracted parasitics\n"
  set round_label ""
} else {
  set before_spef $build_dir/7_eco_before_$eco_round.spef
  extract_in_session build/$level/7_eco.odb $before_spef
  set report [open $reports/eco.rpt a]
  puts $report "round $eco_round, on the previous round's routed database\n"
  set round_label " $eco_round"
}
close $report
read_spef $before_spef
check_annotation $block

set cells_before [llength [$block getInsts]]
write_figures $reports/eco.rpt "before$round_label" [timing_figures] [limit_figures] [slvt_share $block]

# ============================================================================
# Repair
# ============================================================================

# Master and placement of every cell, and the pins and cells of every signal
# net
proc layout_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins      {}
    set net_cells {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins "$name/[[$iterm getMTerm] getName]"
      lappend net_cells $name
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [list [lsort $pins] [lsort -unique $net_cells]]
  }
  return [list $cells $nets]
}

lassign [layout_snapshot $block] cells_routed nets_routed

# Signal nets without wires
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unwired_routed [unwired_nets $block]

# From the second round on, a net whose loads are over the slew limit on the
# extracted parasitics gets a buffer that drives those loads, at their
# centroid. repair_design does not see such a net: it estimates every net
# from Steiner trees, and in the second round of run 16's final partition it
# read as met the net net7636, whose farthest loads stood at 337 ps against
# 320 ps on the extraction (a BUFx24 at 21.8 ps driving 16 XNOR2 inputs over
# about 40 by 30 um). The loads are read here, while the timer still holds
# the extraction.
set slew_splits {}
if {$eco_round > 1} {
  set slew_pins [lsort -unique [concat [limit_violators max_slew SS] [limit_violators max_slew FF]]]
  foreach name $slew_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend slew_splits [[$iterm getNet] getName] $name
  }
}

# repair_timing estimates each net that it changes from its incremental
# global route. repair_design stops there with RSZ-0074 on nets whose global
# route, rebuilt from the stored guides, misses a pin, so it estimates its
# nets from Steiner trees instead.
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement

set split 0
dict for {name pins} $slew_splits {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$block findITerm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set microns [$block getDbUnitsPerMicron]
  set x [expr {$x / [llength $pins] / $microns}]
  set y [expr {$y / [llength $pins] / $microns}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name \
    -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts [format "slew split of %s: %d loads, buffer at %.2f %.2f um" $name [llength $pins] $x $y]
  incr split
}

# The first round repairs slew, setup and hold; a second round only splits
# the nets above. A second round that repeated all three repairs (run 16's
# final partition, 2867a9a) left the same net over the limit, at 337 ps, and
# its new routes took setup after the threshold exchange from +5.8 ps (run
# 14, one round) to -4.3 ps.
if {$eco_round == 1} {
  # New nets are estimated about a quarter low against extraction, hence the
  # margins. With a setup margin of 10 ps, repair reached +11.1 ps on its
  # estimates and the routed result read -13.0 ps (run 06 partition, trial):
  # u_pipeline.p4_flags[5] lost 24 ps between the estimate and extraction.
  repair_design -slew_margin 25 -cap_margin 25

  # On run 16's base top the setup repair stopped with GRT-0703 (no routed
  # segment reaches a pin) after 60 iterations on u_part0/scan_in[0], whose
  # wire crosses two partitions and cannot be buffered. The database is
  # then part-way through a repair, so the round starts again in a session
  # of its own without the setup repair, and the report says so.
  if {[info exists ::env(ECO_SKIP_SETUP)]} {
    set report [open $reports/eco.rpt a]
    puts $report "setup repair skipped: it stopped with GRT-0703 in the first session\n"
    close $report
    puts "setup repair skipped after GRT-0703"
  } elseif {[catch {repair_timing -setup -setup_margin 30.0 -repair_tns 100 -verbose} message]} {
    if {![string match *GRT-0703* $message]} {
      error $message
    }
    puts "setup repair stopped with GRT-0703: round 1 again without it"
    exec env LEVEL=$level ECO_SKIP_SETUP=1 THREADS=[ord::thread_count] \
      openroad -exit -no_init -no_splash flow/eco.tcl >@ stdout 2>@ stderr
    exit 0
  }

  # Flat timing of the top reads hold inside a partition 4 to 6 ps worse
  # than the partition alone, so the partition's hold is repaired to 6 ps.
  # The top's worst hold paths end at the partitions' inputs, and its routed
  # hold came out 2.5 ps under the repair's estimate with a margin of 6 ps
  # (run 09, trial: +3.4 ps after a repair to 6 ps), so the top is repaired
  # to 12 ps. Hold buffers may not take setup below 20 ps on the estimates.
  if {$level eq "mau_partition"} {
    set hold_margin 6.0
  } else {
    set hold_margin 12.0
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 20.0 -verbose
}

# ============================================================================
# Legalization
# ============================================================================

# Only new and resized cells move. Every other placed cell is locked for the
# legalizer and released after it.
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_routed $name]} {
    continue
  }
  if {[lindex [dict get $cells_routed $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
set placement_log [utl::teeStringEnd]
if {$failed || [regexp {ERROR|violation} $placement_log]} {
  stop "check_placement found illegal cells"
}

# Every supply pin of the new cells joins its rail.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  stop "$unconnected supply pins are unconnected"
}

# ============================================================================
# Incremental routing
# ============================================================================

# A net is routed again when a pin was added or removed, or when a cell on it
# was replaced, resized or moved. Its old wires are removed first, so that the
# detailed router connects the pins where they now stand.
lassign [layout_snapshot $block] cells_repaired nets_repaired

set added   0
set resized 0
dict for {name cell} $cells_repaired {
  if {![dict exists $cells_routed $name]} {
    incr added
  } elseif {[lindex $cell 0] ne [lindex [dict get $cells_routed $name] 0]} {
    incr resized
  }
}

set changed_nets {}
dict for {name record} $nets_repaired {
  lassign $record pins net_cells
  set changed [expr {![dict exists $nets_routed $name]
                     || [lindex [dict get $nets_routed $name] 0] ne $pins}]
  foreach cell $net_cells {
    if {$changed} {
      break
    }
    set changed [expr {![dict exists $cells_routed $cell]
                       || [dict get $cells_repaired $cell] ne [dict get $cells_routed $cell]}]
  }
  if {$changed} {
    lappend changed_nets $name
  }
}

foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Without -allow_congestion the incremental route also takes up every net
# through a congested cell, and the detailed router would then route all of
# them afresh.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# The incremental route can still take the wires of nets that the repair
# left unchanged: 3 in the partition's second round and 42 on the top in
# trials on run 07, 91 on run 09's top. They keep their new guides and the
# detailed router routes them with the rest (run 09's top, in a trial: 0
# violations in 2,673 s).
set expected {}
foreach name [concat $changed_nets $unwired_routed] {
  dict set expected $name 1
}
set lost {}
foreach name [unwired_nets $block] {
  if {![dict exists $expected $name]} {
    lappend lost $name
  }
}
puts "the incremental global route took the wires of [llength $lost] unchanged nets"

set report [open $reports/eco.rpt a]
puts $report [format "%-34s %10d" "nets split for extracted slew" $split]
puts $report [format "%-34s %10d" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report [format "%-34s %10d" "new cells" $added]
puts $report [format "%-34s %10d" "cells resized" $resized]
puts $report [format "%-34s %10d" "nets routed again" [llength $changed_nets]]
puts $report [format "%-34s %10d" "unchanged nets that lost wires" [llength $lost]]
close $report

# ============================================================================
# Detailed route
# ============================================================================

# The router takes the wires left in place as its initial routing. In its
# first three iterations (worker tiles of 7 gcells, offset by 0, 2 and 5) a
# tile takes in the pin under a wire that ends on its border, and stops with
# DRT-1231 when that pin reaches only a sliver into the tile and all its
# access points lie in the next one. Such a net loses its wires too and is
# routed again from its guides. A sliver is taken as one M1 pitch (36 nm) or
# less: the two pins seen failing reached 17 and 32 nm into the tile.
set grid  [$block getGCellGrid]
set steps {}
foreach coordinates [list [$grid getGridX] [$grid getGridY]] {
  lappend steps [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
}
lassign $steps x_step y_step
set sliver 36

proc on_tile_border {value step} {
  if {$value % $step != 0} {
    return 0
  }
  foreach offset {0 2 5} {
    if {($value / $step + $offset) % 7 == 0} {
      return 1
    }
  }
  return 0
}

set border_nets {}
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set ends {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      foreach x [list [$shape xMin] [$shape xMax]] {
        if {[on_tile_border $x $x_step]} {
          lappend ends [list $x [$shape yMin] $x [$shape yMax]]
        }
      }
      foreach y [list [$shape yMin] [$shape yMax]] {
        if {[on_tile_border $y $y_step]} {
          lappend ends [list [$shape xMin] $y [$shape xMax] $y]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach end $ends {
      lassign $end x0 y0 x1 y1
      if {$x0 == $x1} {
        set reach [expr {min($x0 - [$box xMin], [$box xMax] - $x0)}]
        set along [expr {[$box yMin] <= $y1 && [$box yMax] >= $y0}]
      } else {
        set reach [expr {min($y0 - [$box yMin], [$box yMax] - $y0)}]
        set along [expr {[$box xMin] <= $x1 && [$box xMax] >= $x0}]
      }
      if {$along && $reach > 0 && $reach <= $sliver} {
        dict set border_nets [$net getName] 1
      }
    }
  }
}
set rerouted [concat $changed_nets $lost]
foreach name [dict keys $border_nets] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  lappend rerouted $name
}
puts "routing again [dict size $border_nets] nets whose wires end on a tile border at a pin"

# The database keeps no mark of the router's tapering, the default-rule wire
# that joins a net with a nondefault rule (the clock roots) to its pins. Read
# back, that wire is held to the doubled spacing of the rule and breaks it
# against the rails beside the pin, which no later iteration repairs. These
# nets are routed again as a whole.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rule_nets [$net getName]
    lappend rerouted [$net getName]
  }
}
puts "routing again [llength $rule_nets] nets with a nondefault rule"

# Each attempt runs in a session of its own. A second detailed_route in one
# session keeps the first one's routing in memory for every net that still has
# wires in the database, so the router resumes from a broken attempt.
set repaired_db $build_dir/7_eco_repaired.odb
set drc_file    $reports/eco_drc.rpt
set route_script $build_dir/7_eco_route.tcl
set channel [open $route_script w]
puts $channel "read_db $repaired_db"
puts $channel "source flow/platform.tcl"
puts $channel "set_routing_layers -signal M2-$top_layer -clock $clock_layers"
puts $channel "detailed_route -output_drc $drc_file -verbose 1"
puts $channel "puts \"nets over the antenna ratio: \[check_antennas -report_file $reports/eco_antennas.rpt\]\""
puts $channel "write_db $build_dir/7_eco.odb"
close $channel

set started  [clock seconds]
set attempts 0
while 1 {
  file delete $drc_file $build_dir/7_eco.odb
  write_db $repaired_db
  set route_log $build_dir/logs/7_eco_route_r${eco_round}_$attempts.log
  file mkdir [file dirname $route_log]
  set failed [catch {
    exec env LEVEL=$level THREADS=[ord::thread_count] \
      openroad -exit -no_init -no_splash $route_script |& tee $route_log >@ stdout
  } message]
  set channel [open $route_log]
  set detail_log [read $channel]
  close $channel
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $detail_log]
  if {![string match *DRT-1231* $detail_log] || [llength $pins] == 0 || [incr attempts] > 3} {
    stop "detailed route: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "detailed route: no net found for the pin $pin without access"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [[$iterm getNet] getName]
    puts "routing again the net of $pin, which has no access point"
  }
}
set detail_seconds [expr {[clock seconds] - $started}]
file delete $repaired_db

# Each marker in the router's report starts with its type.
if {![file exists $drc_file] || ![file exists $build_dir/7_eco.odb]} {
  stop "the routing session wrote no $drc_file or 7_eco.odb"
}
set channel [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# The kit's technology LEF carries no antenna rules, as in routing.
if {![regexp -line {^nets over the antenna ratio: (\d+)$} $detail_log -> antenna_nets]} {
  stop "no antenna count in $route_log"
}

set report [open $reports/eco.rpt a]
puts $report [format "%-34s %10d" "nets routed again at tile borders" [dict size $border_nets]]
puts $report [format "%-34s %10d" "nets routed again for their rule" [llength $rule_nets]]
puts $report [format "%-34s %10d s" "detailed route time" $detail_seconds]
puts $report [format "%-34s %10d" "detailed route runs" [expr {$attempts + 1}]]
puts $report [format "%-34s %10d" "detailed route violations" $violations]
puts $report [format "%-34s %10d" "nets over the antenna ratio" $antenna_nets]
close $report

# ============================================================================
# Parasitics after repair
# ============================================================================

# This session holds the netlist of the routed database but not the wires of
# the nets routed again, so those are named to the annotation check.
extract_in_session $build_dir/7_eco.odb $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
check_annotation $block $rerouted

set limits_after [limit_figures]
write_figures $reports/eco.rpt "after$round_label" [timing_figures] $limits_after [slvt_share $block]

set report [open $reports/eco.rpt a]
puts $report [format "%-34s %10d s" "stage time" [expr {[clock seconds] - $begun}]]
puts $report ""
close $report
report_check_types -max_slew -max_capacitance -violators >> $reports/eco.rpt

puts [read [set channel [open $reports/eco.rpt]]]
close $channel

if {$violations > 0} {
  stop "detailed route leaves $violations violations, see $drc_file"
}
if {$antenna_nets > 0} {
  stop "$antenna_nets nets break the antenna rules, see $reports/eco_antennas.rpt"
}
if {[slvt_share $block] > 28.0} {
  stop "SLVT holds [format %.1f [slvt_share $block]] % of the cells, above 28 %"
}

# Slew misses left on the extracted parasitics take one more round; what
# the second round leaves stands in the report and at sign-off.
set limit_pins [expr {[lindex $limits_after 0] + [lindex $limits_after 1]}]
if {$limit_pins > 0 && $eco_round == 1} {
  puts "$limit_pins slew misses after round 1: round 2"
  exec env LEVEL=$level ECO_ROUND=2 THREADS=[ord::thread_count] \
    openroad -exit -no_init -no_splash flow/eco.tcl >@ stdout 2>@ stderr
}
