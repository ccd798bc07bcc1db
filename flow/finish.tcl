# ============================================================================
# finish.tcl : fill, final views, GDS, picture and timing summary
# ============================================================================

read_db build/$::env(LEVEL)/$::env(FINISH_FROM).odb
source flow/platform.tcl

set block   [ord::get_db_block]
set name    [$block getName]
set reports $build_dir/reports
file mkdir $reports

# Fail the stage with a reason, after the reports written so far.
proc stop {reason} {
  puts "FINISH FAILED: $reason"
  error $reason
}

# ============================================================================
# Fill and supplies
# ============================================================================

# Fill follows the threshold flavour of its neighbours, so both flavours in
# use are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_log]} {
  stop "check_placement found illegal cells after fill"
}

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
# Final views
# ============================================================================

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# ============================================================================
# GDS
# ============================================================================

# KLayout reads the DEF with the LEFs that the layout was made with, listed
# by absolute path in a copy of the platform's technology file: relative
# entries would count from the DEF's folder.
set technology [open $platform_dir/KLayout/asap7.lyt]
set text       [read $technology]
close $technology

set lef_entries ""
foreach lef $lef_files {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $text $lef_entries text
set technology [open $build_dir/final.lyt w]
puts -nonewline $technology $text
close $technology

set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
if {$level eq "croaker_mau"} {
  lappend cell_gds $views_dir/mau_partition.gds
}
foreach gds $cell_gds {
  if {![file exists $gds]} {
    stop "missing GDS $gds"
  }
}

# The kit's state and route macros are abstracts with no layout, so their
# cells stay empty in the stream and sign-off takes them as black boxes.
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64|fakeram7_128x64}
file delete $build_dir/final.gds
exec klayout -zz \
  -rd design_name=$name \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/final.gds]} {
  stop "KLayout wrote no GDS"
}

# ============================================================================
# Picture
# ============================================================================

# The macros have no layout, so their outlines are passed to KLayout, which
# draws them above the routing layers of the GDS.
set boxes [open $reports/final_macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes

set renderer [open $reports/final_picture.py w]
puts $renderer {
import pya
colours = [(19, 0xb8b8b8), (20, 0x4a90d9), (30, 0x5cb85c), (40, 0xf0ad4e), (50, 0x9b59b6),
           (60, 0xe6c229), (70, 0x1abc9c), (1000, 0x505050)]
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
scale = 1.0 / layout.dbu / float(dbu)
macros = top.shapes(layout.layer(1000, 0))
for line in open(boxes):
    x1, y1, x2, y2 = (round(int(value) * scale) for value in line.split())
    macros.insert(pya.Box(x1, y1, x2, y2))
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for number, colour in colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = 0x000000 if number == 1000 else colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
}
close $renderer

set die          [$block getDieArea]
set image_scale  [expr {900.0 / max([$die dx], [$die dy])}]
set image_width  [expr {round($image_scale * [$die dx])}]
set image_height [expr {round($image_scale * [$die dy])}]
exec klayout -zz -r $reports/final_picture.py \
  -rd gds=$build_dir/final.gds -rd boxes=$reports/final_macros.txt \
  -rd dbu=[$block getDbUnitsPerMicron] -rd image=$reports/final.png \
  -rd width=$image_width -rd height=$image_height
file delete $reports/final_macros.txt
if {[file size $reports/final.png] > 200000} {
  stop "the picture takes [file size $reports/final.png] bytes, over 200 kB"
}

# ============================================================================
# Timing summary
# ============================================================================

# Parasitics are extracted with the platform's rules, which have one corner;
# SS and FF read the same SPEF.
set ::clock_tree_built 1
read_sdc $sdc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

set report [open $reports/final_timing.rpt w]
puts $report "timing of $level with extracted parasitics, ps\n"
puts $report [format "%-34s %10.1f" "setup WNS at SS" [worst_slack -max -scene SS]]
puts $report [format "%-34s %10.1f" "setup TNS at SS" [total_negative_slack -max -scene SS]]
puts $report [format "%-34s %10.1f" "hold WNS at FF"  [worst_slack -min -scene FF]]
puts $report [format "%-34s %10.1f" "hold TNS at FF"  [total_negative_slack -min -scene FF]]

# Register clock arrival with extracted parasitics
puts $report "\nregister clock arrival, ps"
puts $report [format "%-8s %-6s %8s %8s %8s %8s" clock corner min mean max skew]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set found {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend found $corner [expr {1e12 * $seconds}]
    }
  }
  dict for {corner values} $found {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-8s %-6s %8.1f %8.1f %8.1f %8.1f" $clock $corner $low $mean $high [expr {$high - $low}]]
  }
}
close $report

report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/final_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.rpt

puts [read [set channel [open $reports/final_timing.rpt]]]
close $channel
