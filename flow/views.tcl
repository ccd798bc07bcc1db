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
# Views
# ============================================================================

write_timing_model -library_name mau_partition_$corner -cell_name mau_partition \
  $views_dir/mau_partition_$corner.lib

# The abstract keeps the pins, the M6 supply straps as pins, and every used
# layer blocked over the outline.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/mau_partition.lef
}
