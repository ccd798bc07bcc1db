# ============================================================================
# place.tcl : timing-driven placement, scan stitch and placed timing
# ============================================================================

read_db build/$::env(LEVEL)/3_pdn.odb
source flow/platform.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Fail the stage with a reason, after the reports written so far.
proc stop {reason} {
  puts "PLACE FAILED: $reason"
  error $reason
}

# Netlist cells before placement
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) 1
}

# ============================================================================
# Constraints
# ============================================================================

# OpenSTA only warns about a constraint whose object is missing. The stage
# fails on it instead.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no .* matched).*$} $sdc_log]
if {[llength $unmatched] > 0} {
  stop "the SDC names objects that do not exist: [join $unmatched {; }]"
}

if {$level eq "mau_partition"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# ============================================================================
# Macros
# ============================================================================

# Every macro and hardened partition is fixed inside the outline, on the
# manufacturing grid, in R0 or MY, and apart from the others.
set die    [$block getDieArea]
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set fixed  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    stop "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    stop "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    stop "macro $name leaves the outline"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    stop "macro $name is off the manufacturing grid"
  }
  foreach other $fixed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      stop "macro $name overlaps [$other getName]"
    }
  }
  lappend fixed $inst
}

# ============================================================================
# Global placement
# ============================================================================

# The target density sits ten points above the cells' share of the free row
# area, and at 0.55 or more, so that the sparse top keeps its logic near the
# pins and partitions it serves. Partial blockages (the partition's
# extension reserve) count as used.
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [microns [[$row getBBox] dx]] * [microns [[$row getBBox] dy]]}]
}
set fixed_cell_area 0.0
set movable_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst isFixed]} {
    set fixed_cell_area [expr {$fixed_cell_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set reserved_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    set reserved_area [expr {$reserved_area + (1 - [$blockage getMaxDensity] / 100.0) *
                                              [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set row_utilization [expr {$movable_area / ($row_area - $fixed_cell_area - $reserved_area)}]
set density [expr {min(0.90, max(0.55, $row_utilization + 0.10))}]
puts [format "%-34s %10.3f" "global placement density" $density]

# At the top the AHB command FIFO packed the north strip between the AHB
# pins, and the global route after repair overflowed there by 189 in one
# gcell (run 05). The top's placement is therefore also routability driven.
if {$level eq "croaker_mau"} {
  global_placement -timing_driven -routability_driven -density $density
} else {
  global_placement -timing_driven -density $density
}

# The reserve has done its work once the cells are spread. The detailed
# placer stalls for many minutes on a partial blockage, so it goes here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Repair and legalization
# ============================================================================

# Legalization costs some slack, so repair aims 20 ps above zero and runs
# again on the legal placement.
buffer_ports
repair_design
repair_timing -setup -setup_margin 20
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup
detailed_placement

utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_log]} {
  stop "check_placement found illegal cells"
}

# ============================================================================
# Supplies
# ============================================================================

# Buffers from repair join the rails here. Every supply pin must then sit on a
# supply net, and each net's grid must reach every cell.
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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/place_grid_$net.rpt} message]} {
    stop "grid of $net does not reach every cell: $message"
  }
}

# ============================================================================
# Timing
# ============================================================================

# Clocks stay ideal until the tree is built. SS gives setup with the SDC's
# derates and uncertainty.
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]

set timing [open $reports/place_timing.rpt w]
puts $timing "check_setup"
puts $timing [expr {[string trim $setup_log] eq "" ? "  clean" : $setup_log}]
close $timing

report_worst_slack -max -digits 1 >> $reports/place_timing.rpt
report_tns -max -digits 1 >> $reports/place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $reports/place_timing.rpt

# Summary of the worst paths for the RTL: slack, start, end and the number of
# cells on the path, flops included.
set timing [open $reports/place_timing.rpt a]
puts $timing "\nworst paths at SS"
puts $timing [format "%8s %5s  %-50s %s" slack cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    if {$inst ne "NULL"} {
      lappend cells [get_full_name $inst]
    }
  }
  puts $timing [format "%8.1f %5d  %-50s %s" [get_property $path_end slack] [llength [lsort -unique $cells]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $timing

puts [format "%-34s %10s ps" "placed WNS at SS" [sta::format_time [sta::worst_slack_cmd max] 1]]
puts [format "%-34s %10s ps" "placed TNS at SS" [sta::format_time [sta::total_negative_slack_cmd max] 1]]

# ============================================================================
# Utilization
# ============================================================================

set core       [$block getCoreArea]
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area  0.0
set base_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[info exists base_cell([$inst getName])] && ![$inst isFixed]} {
    set base_area [expr {$base_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]

# Utilization is given twice: over every placed cell, and over the cells of
# the synthesized netlist, on which the outline and the regions were sized.
# The difference is what placement added (port, repair and timing buffers).
set utilization [open $reports/place_utilization.rpt w]
puts $utilization [format "%-34s %10.3f um2" "core area" $core_area]
puts $utilization [format "%-34s %10.3f um2" "macros" $macro_area]
puts $utilization [format "%-34s %10.3f um2" "placed cells, taps included" $cell_area]
puts $utilization [format "%-34s %10.3f um2" "netlist cells" $base_area]
puts $utilization [format "%-34s %10.1f %%" "utilization, placed" [expr {100 * $cell_area / $free_area}]]
puts $utilization [format "%-34s %10.1f %%" "utilization, netlist" [expr {100 * $base_area / $free_area}]]

# The partition's regions lie between its outer macro columns and meet at the
# east edge of the west pair of centre macros, which is the west side of the
# widest gap between centre macros. The final revision adds 8% of the
# partition's netlist cells, nearly all of them east.
if {$level eq "mau_partition"} {
  set outer_west [$die xMin]
  set outer_east [$die xMax]
  set centre_macros {}
  foreach inst $fixed {
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
      set outer_west [expr {max($outer_west, [$box xMax])}]
    } elseif {[$box xMax] == [$die xMax]} {
      set outer_east [expr {min($outer_east, [$box xMin])}]
    } else {
      lappend centre_macros [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set centre_macros [lsort -integer -index 0 $centre_macros]
  set widest 0
  for {set i 1} {$i < [llength $centre_macros]} {incr i} {
    set low  [lindex $centre_macros [expr {$i - 1}] 1]
    set high [lindex $centre_macros $i 0]
    if {$high - $low > $widest} {
      set widest [expr {$high - $low}]
      set region_edge $low
    }
  }
  set region(west) [list $outer_west $region_edge]
  set region(east) [list $region_edge $outer_east]
  set height [microns [$die dy]]
  foreach side {west east} {
    set region_placed($side) 0.0
    set region_base($side)   0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach side {west east} {
      lassign $region($side) low high
      if {$centre <= $low || $centre >= $high} {
        continue
      }
      set region_placed($side) [expr {$region_placed($side) + $area}]
      if {[info exists base_cell([$inst getName])] && ![$inst isFixed]} {
        set region_base($side) [expr {$region_base($side) + $area}]
      }
    }
  }
  foreach side {west east} {
    lassign $region($side) low high
    set region_area($side) [expr {[microns [expr {$high - $low}]] * $height}]
    foreach macro $centre_macros {
      lassign $macro macro_low macro_high macro_top
      set span [expr {min($macro_high, $high) - max($macro_low, $low)}]
      if {$span > 0} {
        set region_area($side) [expr {$region_area($side) - [microns $span] * [microns $macro_top]}]
      }
    }
    puts $utilization [format "%-34s %10.1f %%" "$side region, placed" \
      [expr {100 * $region_placed($side) / $region_area($side)}]]
    puts $utilization [format "%-34s %10.1f %%" "$side region, netlist" \
      [expr {100 * $region_base($side) / $region_area($side)}]]
  }
  puts $utilization [format "%-34s %10.1f %%" "east region, netlist and extension" \
    [expr {100 * ($region_base(east) + 0.08 * $base_area) / $region_area(east)}]]
}
close $utilization
puts [read [set channel [open $reports/place_utilization.rpt]]]
close $channel


# ============================================================================
# Picture
# ============================================================================

# The boxes go to KLayout, which renders them without a display.
set boxes [open $reports/place_boxes.txt w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "mau_partition"} {
    set kind partition
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set kind [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "strap" : "pin"}]
      puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes

set renderer [open $reports/place_picture.py w]
puts $renderer {
import pya
colours = {"die": 0xffffff, "strap": 0xd8d8f0, "partition": 0xe4e4dc, "cell": 0x6f8fb0,
           "macro": 0xc0504d, "pin": 0x202020}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
for line in open(boxes):
    kind, *corners = line.split()
    top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in corners]))
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0"
    node.fill_color = colour
    node.frame_color = 0x000000 if kind in ("die", "partition", "macro") else colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
}
close $renderer

set image_scale  [expr {720.0 / max([$die dx], [$die dy])}]
set image_width  [expr {round($image_scale * [$die dx])}]
set image_height [expr {round($image_scale * [$die dy])}]
exec klayout -b -r $reports/place_picture.py \
  -rd boxes=$reports/place_boxes.txt -rd image=$reports/place.png \
  -rd width=$image_width -rd height=$image_height
file delete $reports/place_boxes.txt

# ============================================================================
# Database
# ============================================================================

# The reports and the picture stand even when constraints leave a path
# unchecked, but such a placement is not passed on.
if {[string trim $setup_log] ne ""} {
  stop "check_setup reports unconstrained or unclocked paths"
}

write_db $build_dir/4_place.odb
