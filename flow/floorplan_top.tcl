# ============================================================================
# floorplan_top.tcl : top outline, partition column, route macros and pins
# ============================================================================

source flow/platform.tcl

read_verilog $build_dir/1_synth.v
link_design croaker_mau

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

file mkdir $build_dir/reports

# ============================================================================
# Partitions and route macros by name
# ============================================================================

set partitions {}
set routes     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mau_partition" && [regexp {^u_part(\d)$} [$inst getName] -> index]} {
    set partition($index) $inst
    lappend partitions $index
  } elseif {$master eq "fakeram7_128x64" && [regexp {(^|[^a-z0-9])route(\d)([^0-9]|$)} [$inst getName] -> - index]} {
    set route($index) $inst
    lappend routes $index
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[lsort $partitions] ne {0 1 2 3} || [lsort $routes] ne {0 1 2 3}} {
  error "expected u_part0 to u_part3 and route macros 0 to 3, found partitions {$partitions}, routes {$routes}"
}

set partition_master [$partition(0) getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set route_master     [$route(0) getMaster]
set route_width      [microns [$route_master getWidth]]
set route_height     [microns [$route_master getHeight]]

# ============================================================================
# Outline
# ============================================================================

# Partition corners stand on a grid of 0.576 um in x and 0.192 um in y,
# common to the pitches of M1 to M7 (0.036, 0.048 and 0.064 um), so the
# partitions' pins stay on the top's tracks.
set x_grid 0.576
set y_grid 0.192

set west_strip  15.0
set east_strip  35.0
set north_strip 20.0
set channel     10.0

set column_x     [snap $west_strip $x_grid]
set stack_pitch  [snap [expr {$partition_height + $channel}] $y_grid]
set channel      [expr {$stack_pitch - $partition_height}]
set column_top   [expr {3 * $stack_pitch + $partition_height}]

# The width is a multiple of the site and of the M3 and M5 pitches, the
# height of the row and the M4 pitch.
set width  [snap [expr {$column_x + $partition_width + $east_strip}] 0.432]
set height [snap [expr {$column_top + $north_strip}] 2.16]
set east_strip  [expr {$width - $column_x - $partition_width}]
set north_strip [expr {$height - $column_top}]

if {$channel > 12.0} {
  error "channel of $channel um is wider than 12 um"
}

set row_margin 0.54

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 $row_margin $width [expr {$height - $row_margin}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Partition column and route macros
# ============================================================================

# u_part0 stands at the south edge. Route macro i sits beside partition i,
# flush with the east edge, with its pins (the LEF's west edge) facing the
# partition.
proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

set route_x [expr {$width - $route_width}]
foreach index {0 1 2 3} {
  set y [expr {$index * $stack_pitch}]
  place_fixed $partition($index) $column_x $y R0
  set route_y($index) [snap [expr {$y + ($partition_height - $route_height) / 2}] 0.048]
  place_fixed $route($index) $route_x $route_y($index) R0
}

# ============================================================================
# Rows and taps
# ============================================================================

# A narrow halo keeps the west strip's rows beside the partitions at 14 um or
# more, so they keep their taps. The route macros get the partition's macro
# halo instead, as a blockage with its rows cut.
set halo       0.54
set route_halo 2.16

proc cut_rows_under {x1 y1 x2 y2} {
  set x1 [expr {round($x1 * $::dbu)}]
  set y1 [expr {round($y1 * $::dbu)}]
  set x2 [expr {round($x2 * $::dbu)}]
  set y2 [expr {round($y2 * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set left   [expr {($x1 - [$box xMin]) / $pitch}]
    set start  [expr {[$box xMin] + (($x2 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set right  [expr {([$box xMax] - $start) / $pitch}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $::block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $::block ${name}_east $site $start [$box yMin] $orient HORIZONTAL $right $pitch
    }
  }
}

foreach index {0 1 2 3} {
  set box [list [expr {$route_x - $route_halo}] [expr {$route_y($index) - $route_halo}] \
                $width [expr {$route_y($index) + $route_height + $route_halo}]]
  create_blockage -region $box
  cut_rows_under {*}$box
}

# The top grid's M5 straps stop 1.42 to 1.45 um short of each partition's
# north and south edges (the partitions' macro grid halo in pdn_top.tcl), so
# the M2 rails of the rows nearest those edges are fed only from the strips at
# their ends, up to 58 um away. Clock root buffers in those rows dropped 11.3%
# on VSS (run 05). The rows within 1.62 um (six rows) of those edges, along
# the partition's length, stay free of cells: they are blocked and their rows
# cut, since taps under a blockage fail the placement check (DPL-0004).
set unfed_band 1.62
set core_low   $row_margin
set core_high  [expr {$height - $row_margin}]
foreach index {0 1 2 3} {
  set south [expr {$index * $stack_pitch}]
  set north [expr {$south + $partition_height}]
  foreach {low high} [list [expr {$south - $unfed_band}] $south $north [expr {$north + $unfed_band}]] {
    set low  [expr {max($low, $core_low)}]
    set high [expr {min($high, $core_high)}]
    if {$high > $low} {
      set box [list $column_x $low [expr {$column_x + $partition_width}] $high]
      create_blockage -region $box
      cut_rows_under {*}$box
    }
  }
}

# ============================================================================
# Via cuts at the partitions' side edges
# ============================================================================

# A partition's abstract blocks M1 to M6 over its whole area, and its side
# pins are M6 shapes at the east and west edges. The top's router ran an M7
# wire along u_part1's east edge on the track of the side pins' vias, dropped
# it to M6 32 nm inside the edge, and left that short after 64 iterations
# (run 07). No via from M7 to M6 can stand inside a partition except on its
# supply straps, so the cut layer between them is blocked along both side
# edges, 0.3 um wide over the partition's length. The side pins are then
# reached on M6 from the channel. The nearest M7 supply strap stands about
# 3.4 um inside an edge (pdn_top.tcl), clear of the bands.
set side_cut_band 0.300
set side_cut_layer [[[$db getTech] findLayer M6] getUpperLayer]
if {$side_cut_layer eq "NULL" || [$side_cut_layer getType] ne "CUT"} {
  error "no cut layer above M6"
}
foreach index {0 1 2 3} {
  set south [expr {$index * $stack_pitch}]
  set north [expr {$south + $partition_height}]
  set east  [expr {$column_x + $partition_width}]
  foreach {low high} [list $column_x [expr {$column_x + $side_cut_band}] \
                           [expr {$east - $side_cut_band}] $east] {
    odb::dbObstruction_create $block $side_cut_layer \
      [expr {round($low * $dbu)}] [expr {round($south * $dbu)}] \
      [expr {round($high * $dbu)}] [expr {round($north * $dbu)}]
  }
}
puts "[$side_cut_layer getName] blocked [format %.3f $side_cut_band] um along the partitions' side edges"

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $halo \
  -halo_width_y   $halo \
  -row_min_width  14

# ============================================================================
# Pins
# ============================================================================

# Straps of the top grid, as pdn_top.tcl draws them: centre of the first
# strap from the core's corner, width, spacing and pitch in um. North pins go
# between the M5 pairs. The side pins are on M4, which carries no strap.
set strap(M4) {}
set strap(M5) {1.200 0.120 0.072 5.400}

set pin_length 0.240
set pin_width(M4) 0.024
set pin_width(M5) 0.024

# Tracks of a layer within [low, high], clear of its strap pairs.
proc free_tracks {layer low high} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set track_grid   [$::block findTrackGrid $layer_object]
  set core         [$::block getCoreArea]
  if {[$layer_object getDirection] eq "HORIZONTAL"} {
    set grid   [$track_grid getGridY]
    set origin [microns [$core yMin]]
  } else {
    set grid   [$track_grid getGridX]
    set origin [microns [$core xMin]]
  }
  set tracks {}
  foreach position $grid {
    set position [microns $position]
    if {$position < $low || $position > $high} {
      continue
    }
    if {[llength $::strap($layer)] > 0} {
      lassign $::strap($layer) offset strap_width spacing pitch
      set clearance [expr {0.032 + 0.040}]
      set band      [expr {2 * $strap_width + $spacing}]
      set phase     [expr {fmod($position - $origin - $offset + $strap_width / 2 + 10 * $pitch, $pitch)}]
      if {$phase <= $band + $clearance || $phase >= $pitch - $clearance} {
        continue
      }
    }
    lappend tracks $position
  }
  return $tracks
}

# Spread pins evenly over the free tracks, in the order given.
proc place_edge_pins {pins edge layer low high} {
  set tracks [free_tracks $layer $low $high]
  set count  [llength $pins]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on $layer of the $edge edge"
  }
  set step   [expr {double([llength $tracks]) / $count}]
  set length $::pin_length
  set thick  $::pin_width($layer)
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    switch $edge {
      west  {set location [list [expr {$length / 2}] $track]; set size [list $length $thick]}
      east  {set location [list [expr {$::width - $length / 2}] $track]; set size [list $length $thick]}
      north {set location [list $track [expr {$::height - $length / 2}]]; set size [list $thick $length]}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size -placed_status
  }
}

# Port names matching a pattern in bus order, least significant bit first.
proc ports_of {pattern} {
  set entries {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set bit -1
    regexp {\[(\d+)\]$} $name -> bit
    lappend entries [list [regsub {\[\d+\]$} $name {}] $bit $name]
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -index 1 -integer $entries]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Lanes run from south to north, each lane's valid, data and handshake
# together.
set west_pins {}
foreach lane {0 1 2 3} {
  lappend west_pins {*}[ports_of ing${lane}_valid] {*}[ports_of ing${lane}_data*] {*}[ports_of ing${lane}_ready]
}
set east_pins {}
foreach lane {0 1} {
  lappend east_pins {*}[ports_of egr${lane}_valid] {*}[ports_of egr${lane}_data*] {*}[ports_of egr${lane}_credit]
}

# The core clock stands over the middle of the partition column, where its
# trunk starts, with the AHB-Lite port to the west and scan to the east.
set north_west   [concat [ports_of ahb_*] [ports_of hclk] [ports_of hresetn]]
set north_centre [concat [ports_of clk] [ports_of rst_n]]
set north_east   [concat [ports_of scan_en] [ports_of test_mode] [ports_of scan_in*] [ports_of scan_out*]]

set placed_pins [concat $west_pins $east_pins $north_west $north_centre $north_east]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}

# West pins fill the middle of their edge at one pin in ten M4 tracks.
set middle    [expr {$height / 2}]
set west_half [expr {0.48 * [llength $west_pins] / 2}]
place_edge_pins $west_pins west M4 [expr {$middle - $west_half}] [expr {$middle + $west_half}]

# The route macros stand flush with the east edge and block its M4 behind
# them, so the east pins fill the gap between route macros 1 and 2, clear of
# their halos.
set east_low  [expr {$route_y(1) + $route_height + $route_halo + 1.0}]
set east_high [expr {$route_y(2) - $route_halo - 1.0}]
place_edge_pins $east_pins east M4 $east_low $east_high

# North pins are 0.48 um apart, with room for the straps between them.
set centre_x [expr {$column_x + $partition_width / 2}]
set spread   [expr {0.48 * 1.25}]
place_edge_pins $north_centre north M5 [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]
place_edge_pins $north_west north M5 \
  [expr {$centre_x - 1.5 - $spread * [llength $north_west]}] [expr {$centre_x - 1.5}]
place_edge_pins $north_east north M5 \
  [expr {$centre_x + 1.5}] [expr {$centre_x + 1.5 + $spread * [llength $north_east]}]

# ============================================================================
# Report
# ============================================================================

set report [open $build_dir/reports/floorplan.rpt w]
foreach channel_id [list stdout $report] {
  puts $channel_id [format "%-34s %10.3f x %.3f um" "partition outline" $partition_width $partition_height]
  puts $channel_id [format "%-34s %10.3f x %.3f um" "die" $width $height]
  puts $channel_id [format "%-34s %10.3f um" "west strip" $column_x]
  puts $channel_id [format "%-34s %10.3f um" "east strip" $east_strip]
  puts $channel_id [format "%-34s %10.3f um" "north strip" $north_strip]
  puts $channel_id [format "%-34s %10.3f um" "channel" $channel]
  foreach index {0 1 2 3} {
    puts $channel_id [format "%-34s %10.3f, %.3f um" "u_part$index at" $column_x [expr {$index * $stack_pitch}]]
  }
  foreach index {0 1 2 3} {
    puts $channel_id [format "%-34s %10.3f, %.3f um" "[$route($index) getName] at" $route_x $route_y($index)]
  }
}
close $report

# ============================================================================
# Scan flops
# ============================================================================

source flow/scan_replace.tcl

write_db $build_dir/2_floorplan.odb
