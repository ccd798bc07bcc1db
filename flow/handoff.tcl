# ============================================================================
# handoff.tcl : views of one level's final layout for chip integration
# ============================================================================

# Each timing model is written in a session that loads its corner alone, as
# in flow/views.tcl: with several corners loaded, the fast model takes the
# slow clock-to-output. Each mode's SDC is resolved in a session of its own,
# and read back in another. The first session only starts the others.

set level       $::env(LEVEL)
set database    $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set stem        [file rootname $database]
set all_corners {SS TT FF}
set modes       {func shift}

# ============================================================================
# Sessions
# ============================================================================

if {![info exists ::env(HANDOFF_STEP)]} {
  set script [file normalize [info script]]
  set root   [file dirname [file dirname $script]]

  foreach input [list $database $stem.gds $stem.spef $stem.v] {
    if {![file exists $input]} {
      error "missing input $input"
    }
  }
  file delete -force $handoff_dir
  file mkdir $handoff_dir

  # Runs one step of this script in a new session and returns its output.
  proc session {step settings} {
    global script
    puts "session $step: $settings"
    set output [exec env HANDOFF_STEP=$step {*}[lmap {name value} $settings {string cat $name = $value}] \
                  openroad -exit -no_init -no_splash $script 2>@ stderr]
    puts $output
    return $output
  }

  # timing models and abstract
  set arrivals {}
  foreach corner $all_corners {
    set output [session model [list HANDOFF_CORNER $corner CORNERS $corner]]
    foreach {-> clock value} [regexp -all -inline -line {^mean register clock arrival of (\S+) at \S+: (\S+) ps$} $output] {
      dict lappend arrivals $clock "$corner $value"
    }
    if {![file exists $handoff_dir/${level}_$corner.lib]} {
      error "no timing model at $corner"
    }
  }
  foreach view [list $level.lef $level.v] {
    if {![file exists $handoff_dir/$view]} {
      error "no $view"
    }
  }

  # The netlist written from the database must be the flow's final one.
  if {[exec sha256sum < $handoff_dir/$level.v] ne [exec sha256sum < $stem.v]} {
    error "$stem.v is not the netlist of $database"
  }

  # Constraints per mode
  foreach mode $modes {
    set written [session sdc     [list HANDOFF_MODE $mode CORNERS $all_corners]]
    set reread  [session reread  [list HANDOFF_MODE $mode CORNERS $all_corners]]
    if {![regexp -line {^figures (.*)$} $written -> before] || ![regexp -line {^figures (.*)$} $reread -> after]} {
      error "no timing figures for $mode"
    }
    foreach {name value} $before {name_after value_after} $after {
      if {$name ne $name_after || abs($value - $value_after) > 0.01} {
        error "$level.$mode.sdc does not reproduce the mode: $name $value ps before, $value_after ps after"
      }
    }
    puts "$level.$mode.sdc reproduces the mode's [expr {[llength $before] / 2}] slack figures"
  }

  # A resolved SDC must stand alone: no sourced or read file, no environment
  # and no path into the repository or any other folder.
  set folders [join [glob -nocomplain -type d -directory $root -tails *] |]
  set into_repository [string map [list FOLDERS $folders] {(^|[\s\{"\[])(\./)?(FOLDERS)/}]
  foreach mode $modes {
    set sdc $handoff_dir/$level.$mode.sdc
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set number 0
    foreach line $lines {
      incr number
      if {[regexp {^\s*#} $line]} {
        continue
      }
      if {[regexp {(^|[\s;\[])(source|read_\w+)(\s|$)} $line -> -> command]} {
        error "$sdc line $number runs $command"
      }
      if {[regexp {\$(::)?env} $line]} {
        error "$sdc line $number reads the environment"
      }
      if {[regexp {(^|[\s\{"\[])(/[\w.]|~)} $line]} {
        error "$sdc line $number holds an absolute path"
      }
      if {[regexp $into_repository $line -> -> -> folder]} {
        error "$sdc line $number holds a path into $folder/"
      }
    }
    puts "$level.$mode.sdc: [llength $lines] lines, no source, read, environment or path"
  }

  # layout and parasitics
  file copy $stem.gds $handoff_dir/$level.gds

  # The kit's extraction rules (rcx_patterns.rules) hold a single RC corner,
  # so the flow extracts once and every corner's SPEF is that one extraction.
  foreach corner $all_corners {
    file copy $stem.spef $handoff_dir/${level}_$corner.spef
  }

  # ==========================================================================
  # Manifest
  # ==========================================================================

  # Paths are named from the repository's root. The final revision's
  # sessions run in its own folder, which HANDOFF_RUN_DIR names.
  proc relative {path} {
    if {[info exists ::env(HANDOFF_RUN_DIR)] && [file pathtype $path] eq "relative"} {
      return [file join $::env(HANDOFF_RUN_DIR) $path]
    }
    return $path
  }
  proc digest {path} {
    return [lindex [exec sha256sum $path] 0]
  }

  set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "base"}]
  set sources [dict create \
    $level.gds        [relative $stem.gds] \
    $level.lef        [relative $database] \
    $level.v          [relative $database] \
    $level.func.sdc   "sdc/$level.func.sdc on [relative $database]" \
    $level.shift.sdc  "sdc/$level.shift.sdc on [relative $database]"]
  foreach corner $all_corners {
    dict set sources ${level}_$corner.lib  "[relative $database], [relative $stem.spef]"
    dict set sources ${level}_$corner.spef [relative $stem.spef]
  }

  set manifest [open $handoff_dir/MANIFEST.txt w]
  puts $manifest "# MANIFEST.txt : hand-off views of $level, $revision revision, written by flow/handoff.tcl"
  puts $manifest ""
  puts $manifest [format "%-10s %s" level $level]
  puts $manifest [format "%-10s %s" revision $revision]
  puts $manifest [format "%-10s %s" database [relative $database]]
  puts $manifest [format "%-10s %s" sha256 [digest $database]]
  puts $manifest [format "%-10s %s" spef "single RC corner: the kit's extraction rules have one corner, so ${level}_SS, _TT and _FF.spef are the same extraction"]
  puts $manifest [format "%-10s %s" models "one session per corner, from sdc/$level.sdc without set_driving_cell"]
  dict for {clock values} $arrivals {
    puts $manifest [format "%-10s %s" insertion "$clock, mean register clock arrival in ps: [join $values {, }]"]
  }
  puts $manifest ""
  puts $manifest [format "%-24s %12s  %-64s  %s" file bytes sha256 from]
  foreach name [lsort [dict keys $sources]] {
    set path $handoff_dir/$name
    puts $manifest [format "%-24s %12d  %-64s  %s" $name [file size $path] [digest $path] [dict get $sources $name]]
  }
  close $manifest
  puts [read [set channel [open $handoff_dir/MANIFEST.txt]]]
  close $channel

  # make's stage stamp stands beside the stage's output, so make is given a
  # copy of the manifest outside the folder that is handed over.
  if {[info exists ::env(HANDOFF_RECORD)]} {
    file copy -force $handoff_dir/MANIFEST.txt $::env(HANDOFF_RECORD)
  }
  exit 0
}

read_db $database
source flow/platform.tcl

# ============================================================================
# Timing model of one corner
# ============================================================================

if {$::env(HANDOFF_STEP) eq "model"} {
  set corner $::env(HANDOFF_CORNER)

  # The model is written from the flow's SDC without its driving cells,
  # because write_timing_model counts the clock port's driver into every arc,
  # which the integrator would then count a second time.
  set channel [open $sdc_file]
  set text    [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set stripped [file tempfile model_sdc handoff_model.sdc]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $stripped $line
    }
  }
  close $stripped

  set ::clock_tree_built 1
  read_sdc $model_sdc
  file delete $model_sdc
  read_spef $stem.spef

  # The model is written before any timing update in this session, as in
  # flow/views.tcl: written after the mean clock arrival was measured, every
  # clock-to-output arc carried the late derate of its clock path (the
  # partition's by 11.4 ps at SS and 5.6 ps at FF), and the integrator
  # derates it again.
  set model $handoff_dir/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $model

  # The mean clock arrival at the registers is what the integrator balances
  # its tree to.
  foreach clock [lmap one [all_clocks] {get_name $one}] {
    puts "mean register clock arrival of $clock at $corner: [format %.2f [mean_clock_arrival $clock]] ps"
  }

  # On-chip variation in the check arcs, as in flow/views.tcl: the model
  # leaves out the SDC's derates, which the integrator does not apply to a
  # check value, so each setup and hold arc is raised by what the derates take
  # from the worst slack from its pin, with the pin's input delay at zero.

  # The model's lines and its check values, {line pin clock check transition value}.
  proc check_values {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set checks {setup_rising max hold_rising min}
    set values {}
    set pin ""
    set clock ""
    set check ""
    set transition ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set check ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
        set clock $name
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
        lappend values [list $index $pin $clock $check $transition $value]
        set transition ""
      }
    }
    return [list $lines $values]
  }

  # Worst slack in ps from a port to one clock, for one data transition and
  # check, and whether that path ends under set_max_delay or set_min_delay.
  # Paths to output ports are left out: the model gives those as
  # combinational arcs, which the integrator derates itself.
  proc worst_path {pin clock transition check} {
    set paths [find_timing_paths -${transition}_from [get_ports $pin] -to [get_clocks $clock] \
                 -path_delay $check -group_path_count 100 -endpoint_path_count 1]
    set ends [lmap path $paths {expr {[$path is_output_delay] ? [continue] : [list [$path slack] [$path is_path_delay]]}}]
    if {![llength $ends]} {
      error "no $check path from $pin ($transition) to $clock behind its check arc"
    }
    lassign [lindex [lsort -real -index 0 $ends] 0] slack bounded
    return [list [expr {1e12 * $slack}] $bounded]
  }

  lassign [check_values $model] lines values
  if {![llength $values]} {
    error "no check arcs in $model"
  }
  set clock_pins {}
  foreach value $values {
    dict lappend clock_pins [lindex $value 2] [lindex $value 1]
  }
  dict for {clock pins} $clock_pins {
    set_input_delay 0.0 -clock $clock [get_ports [lsort -unique $pins]]
  }

  set derated {}
  foreach value $values {
    lassign $value index pin clock check transition
    dict set derated $index [lindex [worst_path $pin $clock $transition $check] 0]
  }
  unset_timing_derate

  # Without derates, the model's value and the worst slack add up to one
  # figure per clock on every hold arc, and on every setup arc to that figure
  # plus a whole number of periods (multicycle paths); otherwise the model
  # was not written from these paths. A path under set_max_delay
  # -ignore_clock_latency (the top's resets) counts from the clock edge, not
  # from the clock pin as the model's value does, so its arc is only raised.
  set sums {}
  set bounded_arcs {}
  set raised 0.0
  foreach value $values {
    lassign $value index pin clock check transition number
    lassign [worst_path $pin $clock $transition $check] plain bounded
    if {$bounded} {
      lappend bounded_arcs "$pin ($transition, $check to $clock)"
    } else {
      dict lappend sums [list $clock $check] [list $pin $transition [expr {$number + $plain}]]
    }
    set delta [expr {$plain - [dict get $derated $index]}]
    if {$delta < -0.05} {
      error "derates improve the $check arc of $pin ($transition) by [format %.2f [expr {-$delta}]] ps"
    }
    set raised [expr {max($raised, $delta)}]
    lset lines $index [regsub {"[^"]+"} [lindex $lines $index] "\"[format %.5f [expr {$number + $delta}]]\""]
  }
  dict for {key arcs} $sums {
    lassign $key clock check
    set period [get_property [get_clocks $clock] period]
    set counts {}
    foreach arc $arcs {
      dict incr counts [format %.1f [lindex $arc 2]]
    }
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    foreach arc $arcs {
      lassign $arc pin transition sum
      set periods [expr {$check eq "min" ? 0.0 : ($sum - $common) / $period}]
      if {abs($sum - $common - round($periods) * $period) > 0.5} {
        error "the $check arc of $pin ($transition) to $clock in $model and its worst path differ by [format %.2f [expr {$sum - $common}]] ps"
      }
    }
  }

  set channel [open $model w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "check arcs at $corner raised for on-chip variation: [llength $values], up to [format %.2f $raised] ps"
  if {[llength $bounded_arcs]} {
    puts "check arcs at $corner under a path delay bound, raised but not compared: [join $bounded_arcs {, }]"
  }

  # The cell libraries' slew limit, which the model otherwise lacks
  source flow/model_limits.tcl
  add_slew_limit $model [ord::get_db_block] $lib_files

  # Arc count
  set arcs {}
  foreach line $lines {
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      dict incr arcs $type
    }
  }
  puts "timing model at $corner: [tcl::mathop::+ {*}[dict values $arcs]] arcs, $arcs"

  # The abstract keeps the pins, the supply straps as pins, and every used
  # layer blocked over the outline. The netlist is written as finish.tcl does.
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/$level.v
  }
  exit 0
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# The mode's SDC is read with the clocks propagated and the extracted
# parasitics, so that its port delays count from the register nearest the
# mean clock arrival of this layout.
set mode $::env(HANDOFF_MODE)
set sdc  $handoff_dir/$level.$mode.sdc
read_spef $stem.spef

if {$::env(HANDOFF_STEP) eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc sdc/$level.$mode.sdc
  write_sdc -no_timestamp $sdc
} else {
  read_sdc $sdc
}

# Slack figures
set figures {}
foreach corner $corners {
  foreach side {max min} {
    lappend figures wns_${side}_$corner [format %.3f [worst_slack -$side -scene $corner]]
    lappend figures tns_${side}_$corner [format %.3f [total_negative_slack -$side -scene $corner]]
  }
}
puts "figures $figures"
