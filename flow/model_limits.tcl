# ============================================================================
# model_limits.tcl : slew limit of a block's timing model
# ============================================================================

# flow/views.tcl and flow/handoff.tcl source this after write_timing_model.
#
# The kit's cell libraries give every pin the limit of their
# default_max_transition. A model from write_timing_model carries none, so
# the reader timed the model's pins without a slew limit: at the final
# revision's top the net into u_part0's scan_in[0] reached 430 ps at SS, over
# the 320 ps of the hold cell that it drives inside, and neither the top's
# repair nor its sign-off saw it (run 12). Each pin of the model therefore
# takes the cell libraries' limit: an input drives only cells inside the
# block, and an output is driven by a cell.

# The lowest default_max_transition of the standard cell libraries in ps.
proc cell_slew_limit {lib_files} {
  set limit ""
  foreach lib $lib_files {
    if {![string match asap7sc7p5t_* [file tail $lib]]} {
      continue
    }
    set channel [open $lib rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $lib]} {
      set data [zlib gunzip $data]
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $data]} {
      error "no time unit of 1ps in $lib"
    }
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $data -> value]} {
      error "no default_max_transition in $lib"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    error "no standard cell library among the Liberty files"
  }
  return $limit
}

# Each port of the block connects to standard cells only, so that their
# limit is the port's. A macro pin on a port net stops the stage.
proc check_port_loads {block} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        error "port [$bterm getName] connects to the macro pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Writes the limit into each pin of the model. OpenSTA checks a model's pins
# against a max_transition of their own and not against the library's
# default_max_transition (tried on run 12's top), so each pin gets one.
proc add_slew_limit {model block lib_files} {
  check_port_loads $block
  set limit [cell_slew_limit $lib_files]
  set channel [open $model]
  set lines [split [read $channel] "\n"]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} [join $lines "\n"]]} {
    error "no time unit of 1ps in $model"
  }
  set written {}
  set pins    0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    lappend written $line
    if {[regexp {max_transition} $line]} {
      error "$model already has a max_transition: $line"
    }
    if {![regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      continue
    }
    set next [lindex $lines [incr index]]
    if {![regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $next -> indent direction]} {
      error "pin $pin of $model has no direction on its first line: $next"
    }
    lappend written $next "${indent}max_transition : $limit;"
    incr pins
  }
  if {$pins == 0} {
    error "no pin in $model"
  }
  set channel [open $model w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  puts "slew limit of $model: $limit ps on $pins pins"
  return $limit
}
