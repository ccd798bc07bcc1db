# ============================================================================
# croaker_mau.sdc : top-level constraints, scan controls left free
# ============================================================================

# The sign-off mode files set sdc_mode and their case analysis first.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "shift"} {
  set clk_period  10000.0
  set hclk_period 10000.0
} else {
  set clk_period  943.0
  set hclk_period 2500.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30.0 [get_clocks {clk hclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk hclk}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The route macros have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# ============================================================================
# Port budgets
# ============================================================================

# Scan shift gives every port 30% of its clock's period outside.
if {$sdc_mode eq "shift"} {
  set ingress_in  [expr {0.3 * $clk_period}]
  set ingress_out [expr {0.3 * $clk_period}]
  set egress_in   [expr {0.3 * $clk_period}]
  set egress_out  [expr {0.3 * $clk_period}]
  set ahb_in      [expr {0.3 * $hclk_period}]
  set ahb_out     [expr {0.3 * $hclk_period}]
} else {
  set ingress_in   380.0
  set ingress_out  400.0
  set egress_in    430.0
  set egress_out   470.0
  set ahb_in      1100.0
  set ahb_out     1100.0
}
set clk_scan  [expr {0.3 * $clk_period}]
set hclk_scan [expr {0.3 * $hclk_period}]

# ============================================================================
# clk ports
# ============================================================================

# ingress lanes
set ingress_inputs [get_ports {ing*_valid ing*_data*}]
set_input_delay  {*}$clk_outside -max $ingress_in  $ingress_inputs
set_input_delay  {*}$clk_outside -min 0.0          $ingress_inputs
set_output_delay {*}$clk_outside -max $ingress_out [get_ports ing*_ready]
set_output_delay {*}$clk_outside -min 0.0          [get_ports ing*_ready]

# egress lanes
set egress_outputs [get_ports {egr*_valid egr*_data*}]
set_input_delay  {*}$clk_outside -max $egress_in  [get_ports egr*_credit]
set_input_delay  {*}$clk_outside -min 0.0         [get_ports egr*_credit]
set_output_delay {*}$clk_outside -max $egress_out $egress_outputs
set_output_delay {*}$clk_outside -min 0.0         $egress_outputs

# scan chains 0 to 22
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain <= 22} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_outside -max $clk_scan $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0       $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_scan $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0       $clk_scan_out

# ============================================================================
# hclk ports
# ============================================================================

# AHB-Lite
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$hclk_outside -max $ahb_in  $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0      $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_out $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0      $ahb_outputs

# scan chain 23
set_input_delay  {*}$hclk_outside -max $hclk_scan [get_ports {scan_in[23]}]
set_input_delay  {*}$hclk_outside -min 0.0        [get_ports {scan_in[23]}]
set_output_delay {*}$hclk_outside -max $hclk_scan [get_ports {scan_out[23]}]
set_output_delay {*}$hclk_outside -min 0.0        [get_ports {scan_out[23]}]

# ============================================================================
# Scan inputs
# ============================================================================

# Every scan_in port reaches, through repeaters alone, only the SI pins of
# scan flops and the scan_in pins of the partitions, and every SE pin is
# driven from scan_en without inversion (tests/scan_false_path.py, on each
# laid-out netlist). Func holds scan_en at 0, which selects D at all of
# them, so setup from scan_in is false outside shift, which times it at the
# shift period. The partition's timing model and the kit's scan flops time
# SI without that condition: run 16's base top missed func setup by 15.0 ps
# from scan_in[0] into u_part0, across u_part1 to u_part3. Hold stays.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
}

# ============================================================================
# Scan controls
# ============================================================================

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair and the paths that only test mode has (the resets through their
# bypass to the registers, test_mode to its loads) get setup and slew repair.
# The sign-off modes set both by case analysis. The tester keeps both steady
# for many cycles around each change, so they start at the clock edge.
if {$sdc_mode eq "flow"} {
  set scan_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_outside  0.0 $scan_controls
  set_input_delay {*}$hclk_outside 0.0 $scan_controls -add_delay

  # A scan control is timed in each domain against that domain's own budget,
  # never from one clock to the other.
  set_false_path -from [get_clocks clk]  -through $scan_controls -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through $scan_controls -to [get_clocks clk]

  # The scan controls change only while both clocks shift at 10 ns, so the
  # flow gives their setup ten core periods. The shift mode of sign-off times
  # them at its own period, and their hold check stays here for repair.
  set_multicycle_path -setup 10 -from $scan_controls
  set_multicycle_path -hold  9  -from $scan_controls
}

# ============================================================================
# Resets
# ============================================================================

# rst_n and hresetn are asynchronous to their synchronizers, and each is
# bounded to one core period with its hold check removed. In func they reach
# only the synchronizers' two flops. In shift they also reach every register
# of their domain through the synchronizers' bypass, and their delay counts
# from the clock edge instead of from the mean clock arrival: counted from
# the reference register (658 ps at SS), the bound left the bypass paths
# about 285 ps, and they missed by up to 517 ps (run 06).
#
# The flow counts rst_n from the clock edge as well, so that its bounds are
# plain numbers that no stage has to read from a layout. A bound that adds
# the register mean is taken when the SDC is read, which the route stage
# does before parasitics and before its register delay chain grows: there
# the mean read far too low and repair chased -595.7 ps on the reset paths
# (run 09).
if {$sdc_mode eq "func"} {
  set_input_delay {*}$clk_outside  0.0 [get_ports rst_n]
} else {
  set_input_delay 0.0 -clock clk  [get_ports rst_n]
}
if {$sdc_mode eq "shift"} {
  set_input_delay 0.0 -clock hclk [get_ports hresetn]
} else {
  set_input_delay {*}$hclk_outside 0.0 [get_ports hresetn]
}
if {$sdc_mode eq "flow"} {
  # With test_mode free, the flow sees the bypass paths as well, which
  # exist in no sign-off mode at the core period's bound counted from the
  # mean arrival: func holds test_mode at 0, and shift counts from the edge.
  # The flow bounds the paths to the synchronizers and gives the bypass
  # paths ten core periods (four hclk periods) of setup.
  #
  # Func launches rst_n at the registers' mean clock arrival, which the
  # flow's launch at the edge leaves out, and leaves the path 943 ps less
  # that mean: 472.6 ps with run 09's mean of 470.4 ps at SS, 235.5 ps with
  # run 15's 707.5 ps (base top). Func times every pin that rst_n reaches
  # through buffers alone: the synchronizer's two reset pins and the input
  # of the scan bypass gate, whose output test_mode holds constant there.
  # The final top of run 15, bounded here at 250 ps to the two reset pins
  # only, missed by 111.4 ps at the bypass gate. Run 16's base top, bounded
  # at 180 ps to all three, reached the gate in 164.6 ps, which sign-off
  # passed, and stage2's reset pin in 175.7 ps, whose recovery check missed
  # by 8.9 ps: sign-off's bound was about 154 ps there. The flow bounds all
  # three to 140 ps from the edge.
  set rst_n_loads {}
  set rst_n_nets [get_nets rst_n]
  while {[llength $rst_n_nets] > 0} {
    set next_nets {}
    foreach net $rst_n_nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend next_nets {*}[get_nets -of_objects \
            [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend rst_n_loads $pin
        }
      }
    }
    set rst_n_nets $next_nets
  }
  if {[llength $rst_n_loads] < 3} {
    error "rst_n reaches [llength $rst_n_loads] pins through buffers, fewer than the synchronizer's two and the bypass gate"
  }
  set_max_delay 140.0 -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_loads
  set_max_delay 943.0 -ignore_clock_latency -from [get_ports hresetn] \
    -to [get_pins {u_ahb_reset.stage1*/RESETN u_ahb_reset.stage2*/RESETN}]
  set_multicycle_path -setup 10 -from [get_ports rst_n]
  set_multicycle_path -setup 4  -from [get_ports hresetn]

  # In shift, rst_n reaches each partition's registers through the bypass,
  # and flat timing counts the whole path against 943 ps. The partition's
  # view subtracts its clock insertion (243.0 ps at SS, run 08) from the
  # setup arc of its rst_n pin, which -ignore_clock_latency then credits at
  # the top: the top's own shift check passed where flat timing missed by
  # 18.0 ps (run 08). The flow therefore bounds the top's part of those
  # paths, from the edge, to 943 ps less that insertion.
  set_max_delay 700.0 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_part0/rst_n u_part1/rst_n u_part2/rst_n u_part3/rst_n}]
} else {
  set_max_delay 943.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
}
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The AHB reset raises hreadyout and clears hresp at once, while the bus
# master is held in the same reset. The hclk budget of these outputs does not
# apply to that assertion.
set_false_path -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]

# ============================================================================
# Crossings between clk and hclk
# ============================================================================

# Every crossing below is carried by a synchronizer or by a Gray pointer, not
# by the timing of its path. Each is bounded to one core period, with no hold
# check.
#
# A Gray pointer's top bit equals the binary count's, and synthesis keeps one
# register for both under either name: the final revision's netlist kept
# write_binary[2] and read_binary[2] of the response FIFO, and its write
# pointer's crossing was then timed as a path, at -744.6 ps (run 12). Each
# pointer's crossing therefore starts at both registers. No binary register
# other than a merged top bit drives a synchronizer.

# flush flag, hclk to clk. Its skew against the flush sequence below is not
# bounded: the clk side leaves its flush on a low of h_flush seen after a
# high seen since its answer (c_high_seen), so a crossing slower than the
# sequence bit's delays the release and replays nothing (flush handshake
# model, FLUSH_LAG).
set_max_delay 943.0 -ignore_clock_latency -from [get_cells {u_cdc.h_flush$*}] -to [get_cells u_cdc.u_h_flush_sync.stage1*]
set_false_path -hold -from [get_cells {u_cdc.h_flush$*}] -to [get_cells u_cdc.u_h_flush_sync.stage1*]

# flush sequence, hclk to clk
set_max_delay 943.0 -ignore_clock_latency -from [get_cells u_cdc.h_flush_sequence*] -to [get_cells u_cdc.u_h_sequence_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc.h_flush_sequence*] -to [get_cells u_cdc.u_h_sequence_sync.stage1*]

# flush request, clk to hclk
set_max_delay 943.0 -ignore_clock_latency -from [get_cells u_cdc.c_flush_request*] -to [get_cells u_cdc.u_c_flush_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc.c_flush_request*] -to [get_cells u_cdc.u_c_flush_sync.stage1*]

# flush answer, clk to hclk
set_max_delay 943.0 -ignore_clock_latency -from [get_cells u_cdc.c_flush_sequence*] -to [get_cells u_cdc.u_c_sequence_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc.c_flush_sequence*] -to [get_cells u_cdc.u_c_sequence_sync.stage1*]

# core ready, clk to hclk
set_max_delay 943.0 -ignore_clock_latency -from [get_cells u_cdc.core_ready_c_q*] -to [get_cells u_cdc.u_core_ready_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc.core_ready_c_q*] -to [get_cells u_cdc.u_core_ready_sync.stage1*]

# command write pointer, hclk to clk
set_max_delay 943.0 -ignore_clock_latency -from [get_cells {u_cdc.u_command_fifo.write_gray* u_cdc.u_command_fifo.write_binary*}] -to [get_cells u_cdc.u_command_fifo.g_sync*.u_write_pointer_sync.stage1*]
set_false_path -hold -from [get_cells {u_cdc.u_command_fifo.write_gray* u_cdc.u_command_fifo.write_binary*}] -to [get_cells u_cdc.u_command_fifo.g_sync*.u_write_pointer_sync.stage1*]

# command read pointer, clk to hclk
set_max_delay 943.0 -ignore_clock_latency -from [get_cells {u_cdc.u_command_fifo.read_gray* u_cdc.u_command_fifo.read_binary*}] -to [get_cells u_cdc.u_command_fifo.g_sync*.u_read_pointer_sync.stage1*]
set_false_path -hold -from [get_cells {u_cdc.u_command_fifo.read_gray* u_cdc.u_command_fifo.read_binary*}] -to [get_cells u_cdc.u_command_fifo.g_sync*.u_read_pointer_sync.stage1*]

# response write pointer, clk to hclk
set_max_delay 943.0 -ignore_clock_latency -from [get_cells {u_cdc.u_response_fifo.write_gray* u_cdc.u_response_fifo.write_binary*}] -to [get_cells u_cdc.u_response_fifo.g_sync*.u_write_pointer_sync.stage1*]
set_false_path -hold -from [get_cells {u_cdc.u_response_fifo.write_gray* u_cdc.u_response_fifo.write_binary*}] -to [get_cells u_cdc.u_response_fifo.g_sync*.u_write_pointer_sync.stage1*]

# Command words are read in clk only behind the synchronized write pointer.
set_max_delay 943.0 -ignore_clock_latency -from [get_cells u_cdc.u_command_fifo.g_entry*.entry*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_cdc.u_command_fifo.g_entry*.entry*] -to [get_clocks clk]

# Response words are read in hclk only behind the synchronized write pointer.
set_max_delay 943.0 -ignore_clock_latency -from [get_cells u_cdc.u_response_fifo.g_entry*.entry*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_cdc.u_response_fifo.g_entry*.entry*] -to [get_clocks hclk]
