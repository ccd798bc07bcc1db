# ============================================================================
# pdn_top.tcl : top power grid to M7, joined to each partition's M6
# ============================================================================

read_db build/croaker_mau/2_floorplan.odb
source flow/platform.tcl

set block [ord::get_db_block]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M5 keeps floorplan_top.tcl's offset and pitch, so that the north pins stand
# between its pairs. The M7 straps are the top's supply pins and run over the
# partitions. Vias from M6 to M7 are spread to 78 nm, because the default
# arrays break the V6 spacing rule.
# The drop analysis of sign-off takes a partition's whole current at one
# node at the partition's centre, joined to each of its M6 straps there, so
# the current runs along the M6 straps from the nearest M6-M7 vias. With the
# M7 pairs at an offset of 2.7 um, the nearest VDD strap stood 4.84 um from
# that line and the drop read 2.47% (run 06), nearly all of it in those
# 4.84 um of M6. The M7 pairs are therefore placed so that a VDD strap and a
# VSS strap stand 0.37 um either side of the partitions' centre line; all four
# partitions share one x. The offset is snapped to the 4 nm grid.
set m7_width   0.544
set m7_spacing 0.192
set m7_pitch   10.800
set dbu        [$block getDbUnitsPerMicron]
set centres    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mau_partition"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {[llength $centres] != 4 || [lindex [lsort -real $centres] 0] != [lindex [lsort -real $centres] end]} {
  error "the partitions do not share one centre x: $centres"
}
set centre_x [lindex $centres 0]
set core_x   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
# The offset places the centre of a pair's first strap (VSS; VDD follows at
# the width plus the spacing).
set first_centre [expr {$centre_x - ($m7_width + $m7_spacing) / 2.0 - $core_x}]
set m7_offset [expr {round(fmod($first_centre, $m7_pitch) / 0.004) * 0.004}]
puts "M7 pairs at an offset of [format %.3f $m7_offset] um, partition centre at [format %.3f $centre_x] um"

define_pdn_grid -name core -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.200
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.300
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset $m7_offset \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Partitions and route macros
# ============================================================================

# Each partition's M6 straps are its supply pins; the M7 straps above join
# them. The halo keeps the top's M5 and M6 straps clear of the partition's
# edge pins.
define_pdn_grid -name partitions -macro -cells mau_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The route macros carry their rails on M4, which the core M5 straps cross.
define_pdn_grid -name routes -macro -cells fakeram7_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid routes -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

# Signal pins must keep M5 spacing to every strap.
set dbu     [$block getDbUnitsPerMicron]
set spacing [expr {round(0.032 * $dbu)}]
set straps  {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

set clashes 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $straps {
        lassign $strap strap_layer x1 y1 x2 y2
        if {$strap_layer ne $layer} {
          continue
        }
        if {[$box xMin] < $x2 + $spacing && [$box xMax] > $x1 - $spacing &&
            [$box yMin] < $y2 + $spacing && [$box yMax] > $y1 - $spacing} {
          puts "pin [$bterm getName] on $layer is within spacing of a strap"
          incr clashes
        }
      }
    }
  }
}
if {$clashes > 0} {
  error "$clashes pins clash with the power straps"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
