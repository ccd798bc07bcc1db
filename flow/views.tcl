# ============================================================================
# views.tcl : partition abstract LEF and timing models per corner
# ============================================================================

# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast corner too, which hides hold misses at the top.
# The first session therefore only starts one session for each corner.

set views_db    $::env(VIEWS_DB)
set views_dir   build/mau_partition/views
set all_corners {SS FF TT}

if {![info exists ::env(VIEWS_CORNER)]} {
  file mkdir $views_dir
  file delete $views_dir/mau_partition.lef
  foreach corner $all_corners {
    file delete $views_dir/mau_partition_$corner.lib $views_dir/mau_partition_$corner.insertion
    puts "views at $corner"
    exec env VIEWS_CORNER=$corner CORNERS=$corner \
      openroad -exit -no_init -no_splash flow/views.tcl >@ stdout 2>@ stderr
  }
  foreach corner $all_corners {
    if {![file exists $views_dir/mau_partition_$corner.lib]} {
      error "no timing model at $corner"
    }
    if {![file exists $views_dir/mau_partition_$corner.insertion]} {
      error "no insertion delay at $corner"
    }
  }
  if {![file exists $views_dir/mau_partition.lef]} {
    error "no abstract LEF"
  }

  # The GDS written beside the database goes with its views.
  set gds [file rootname $views_db].gds
  if {![file exists $gds]} {
    error "no GDS beside $views_db"
  }
  file copy -force $gds $views_dir/mau_partition.gds
  exit 0
}

set corner $::env(VIEWS_CORNER)

read_db $views_db
source flow/platform.tcl

# ============================================================================
# Constraints
# ============================================================================

# The model is written from the SDC without its driving cells, because
# write_timing_model counts the clock port's driver into every arc (25 ps),
# which the top would then count a second time.
set source [open $sdc_file]
set text   [string map [list "\\\n" " "] [read $source]]
close $source

set views_sdc $views_dir/mau_partition_views.sdc
set stripped  [open $views_sdc w]
puts $stripped "# $sdc_file without set_driving_cell, written by flow/views.tcl"
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $stripped $line
  }
}
close $stripped

# The clocks are propagated, as in every stage after the tree, so that the
# model's arcs carry the partition's own insertion delay. Read with ideal
# clocks (run 06), the arcs left it out, and the top timed hold into the
# partitions up to 160 ps early at FF against flat timing.
set ::clock_tree_built 1
read_sdc $views_sdc

# ============================================================================
# Parasitics
# ============================================================================

# A routed database takes the SPEF that finish.tcl extracted beside it; a
# placed one is estimated from placement. Extracted in this session and used
# without a SPEF, the parasitics read low: the clock reached a register at
# 120.9 ps at FF against 160.3 ps from the SPEF (run 06).
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $views_db].spef
  if {![file exists $spef]} {
    error "no SPEF beside $views_db"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================

# The model is written before any timing update in this session. Written after
# the insertion delay was measured (runs 06 to 12), every clock-to-output arc
# carried the late derate of its clock path, by 11.4 ps at SS and 5.6 ps at
# FF against a model written first, and the top derated it again. Its hold
# on the paths out of the partitions read optimistic: on the final revision,
# flat timing read u_part1's result payload into u_route1 at -1.57 ps at SS,
# where the top's sign-off read its worst hold at SS, on those paths, at
# +14.2 ps (run 12).
write_timing_model -library_name mau_partition_$corner -cell_name mau_partition \
  $views_dir/mau_partition_$corner.lib

# ============================================================================
# Insertion delay
# ============================================================================

# The model's clock-tree paths read 94 to 126 ps at FF where the registers'
# arrivals spread over 140 to 168 ps (run 06, CTS), so the top's tree is
# balanced to the registers' mean arrival, measured here, instead.
set insertion [mean_clock_arrival clk]
if {$insertion <= 0.0} {
  error "no clock arrival at the registers at $corner"
}
set channel [open $views_dir/mau_partition_$corner.insertion w]
puts $channel "# mau_partition at $corner: mean clock arrival at the registers in ps, written by flow/views.tcl"
puts $channel [format %.2f $insertion]
close $channel
puts "mean register clock arrival at $corner: [format %.2f $insertion] ps"

# ============================================================================
# On-chip variation in the check arcs
# ============================================================================

# write_timing_model leaves the SDC's timing derates out of the model. Its
# output arcs take the top's derates as any cell's delay does, but its setup
# and hold arcs are check values, which the top does not derate: the hold arc
# of flit_data[38] read 87.2 ps at FF, where the derated paths inside the
# partition need 98.4 ps, and flat timing read four paths into u_part1 that
# missed hold by up to 2.1 ps where the top's sign-off read +10.1 ps (run 08).
# Each check arc is therefore raised by what the derates take from the worst
# slack from its pin, for its check and data transition, with the pin's input
# delay set to zero so that no derated reference clock enters.

# The model's lines and its check values, {line pin check transition value}.
proc check_values {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set checks {setup_rising max hold_rising min}
  set values {}
  set pin ""
  set check ""
  set transition ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set check ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set check [expr {[dict exists $checks $type] ? [dict get $checks $type] : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w*)\)} $line -> edge template]} {
      if {$check eq ""} {
        error "constraint of $pin in $path under no setup or hold arc"
      }
      if {$template ne "scalar"} {
        error "check arc of $pin in $path is a table ($template)"
      }
      set transition $edge
    } elseif {$transition ne ""} {
      if {![regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
        error "unparsed check value of $pin in $path: $line"
      }
      lappend values [list $index $pin $check $transition $value]
      set transition ""
    }
  }
  return [list $lines $values]
}

# Worst slack in ps from a port for one data transition and check.
proc worst_slack {pin transition check} {
  set paths [find_timing_paths -${transition}_from [get_ports $pin] -path_delay $check \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $check path from $pin ($transition) behind its check arc"
  }
  return [expr {1e12 * [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]}]
}

set model $views_dir/mau_partition_$corner.lib
lassign [check_values $model] lines values
if {![llength $values]} {
  error "no check arcs in $model"
}
set pins [lsort -unique [lmap value $values {lindex $value 1}]]
set_input_delay 0.0 -clock clk [get_ports $pins]

set derated {}
foreach value $values {
  lassign $value index pin check transition
  dict set derated $index [worst_slack $pin $transition $check]
}
unset_timing_derate

# Without derates, the model's value and the worst slack add up to the same
# figure on every hold arc (less the clock uncertainty), and on every setup
# arc to that figure plus a whole number of periods (multicycle paths, such
# as scan_en's); otherwise the model was not written from these paths.
set period [get_property [get_clocks clk] period]
set sums {}
set raised 0.0
foreach value $values {
  lassign $value index pin check transition number
  set plain [worst_slack $pin $transition $check]
  dict lappend sums $check [list $pin $transition [expr {$number + $plain}]]
  set delta [expr {$plain - [dict get $derated $index]}]
  if {$delta < -0.05} {
    error "derates improve the $check arc of $pin ($transition) by [format %.2f [expr {-$delta}]] ps"
  }
  set raised [expr {max($raised, $delta)}]
  lset lines $index [regsub {"[^"]+"} [lindex $lines $index] "\"[format %.5f [expr {$number + $delta}]]\""]
}
dict for {check arcs} $sums {
  set counts {}
  foreach arc $arcs {
    dict incr counts [format %.1f [lindex $arc 2]]
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  foreach arc $arcs {
    lassign $arc pin transition sum
    set periods [expr {($sum - $common) / $period}]
    if {$check eq "min"} {
      set periods 0.0
    }
    if {abs($sum - $common - round($periods) * $period) > 0.5} {
      error "the $check arc of $pin ($transition) in $model and its worst path differ by [format %.2f [expr {$sum - $common}]] ps"
    }
  }
}

set channel [open $model w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "check arcs at $corner raised for on-chip variation: [llength $values], up to [format %.2f $raised] ps"

# The cell libraries' slew limit, which the model otherwise lacks
source flow/model_limits.tcl
add_slew_limit $model [ord::get_db_block] $lib_files

# The abstract keeps the pins, the M6 supply straps as pins, and every used
# layer blocked over the outline.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/mau_partition.lef
}
