# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set level         $::env(LEVEL)
set build_dir     build/$level
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set period_ps     943

file mkdir $build_dir

# ============================================================================
# Cell libraries at SS
# ============================================================================

# LVT is the base flavour and gives the flops; SLVT is offered to the mapper.
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set macro_libs [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeram7_128x64.lib]

foreach lib [concat $lib_files $macro_libs] {
  read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1 (scan twin SDFHx1).
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
  lappend dont_use -dont_use $cell
}

set liberty_args {}
foreach lib $lib_files {
  lappend liberty_args -liberty $lib
}

# ============================================================================
# RTL
# ============================================================================

set common_files    [lsort [glob rtl/common/*.v]]
set partition_files [lsort [glob rtl/partition/*.v]]

# The top keeps each partition as a black box whose ports come from its RTL.
if {$level eq "mau_partition"} {
  set rtl_files [concat $common_files $partition_files]
  set slang_args {}
} else {
  set top_files [lsort [glob rtl/top/*.v]]
  set rtl_files [concat $common_files $top_files $partition_files]
  set slang_args [list --blackboxed-module mau_partition]
}

read_slang --top $level {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# ============================================================================
# Generic synthesis
# ============================================================================

# Adders and comparators get Kogge-Stone carry trees and stay generic for the
# delay mapper, because the kit's full-adder map is slow.
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v

# Flops keep the names of their registers.
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

# mapper's port driver and load (four BUFx2 inputs)
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint

abc -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use

opt_clean -purge

# One tie cell for each constant load. With -singleton one TIELOx1 drove the
# 57 output buffers of res_data's zero bitmap along the partition's east edge,
# and 12 of their pins ended over the 320 ps slew limit (run 05).
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# The placer's netlist reader takes no parameters on a hardened block's instances.
if {$level eq "croaker_mau"} {
  setparam -unset MIN_LANES t:mau_partition
}

# ============================================================================
# Reports and netlist
# ============================================================================

check -assert -mapped
tee -q -o $build_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
tee -q -o $build_dir/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

set netlist [open $build_dir/1_synth.v]
set text [read $netlist]
close $netlist
if {[string first "#(" $text] >= 0} {
  error "1_synth.v still holds parameters on an instance"
}
