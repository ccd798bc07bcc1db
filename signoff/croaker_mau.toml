# ============================================================================
# croaker_mau.toml : sign-off of the top level
# ============================================================================

include = "signoff/croaker_mau.limits.toml"
design  = "designs/croaker_mau.json"

[files]
synth = "build/croaker_mau/1_synth.v"
odb   = "build/croaker_mau/final.odb"
gds   = "build/croaker_mau/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["sdc/croaker_mau.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/croaker_mau.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's model of the state macro has the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The kit ships no model of the route macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "mau_partition"
lef  = "build/mau_partition/views/mau_partition.lef"
gds  = "build/mau_partition/views/mau_partition.gds"
lib  = { slow = "build/mau_partition/views/mau_partition_SS.lib", typical = "build/mau_partition/views/mau_partition_TT.lib", fast = "build/mau_partition/views/mau_partition_FF.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.h_flush*", "u_cdc.c_flush*", "u_cdc.core_ready_c_q*"]
reason = "flush request, flush sequence and answer bits and core ready, each a level held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_command_fifo.write_gray*", "u_cdc.u_command_fifo.read_gray*", "u_cdc.u_response_fifo.write_gray*",
          "u_cdc.u_response_fifo.write_binary[2]"]
reason = "Gray pointers of the command and response FIFOs, one bit changing per push or pop; the response write pointer's top bit equals the binary count's, and synthesis keeps that one register under the binary name"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.u_command_fifo.g_entry*", "u_cdc.u_response_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_part*.scan_in*"]
modes  = ["func"]
reason = "func holds scan_en at 0, so a scan input reaches only SI pins that scan_en leaves unselected (tests/scan_false_path.py on the laid-out netlists); the partition's timing model times its scan inputs without that condition, and the SDC's setup false path from scan_in makes them asynchronous here"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "outside resets, asserted at any time and released through their two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test mode bypasses the synchronizers, and the tester drives both resets in step with the shift clocks"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["egr*_data[78]", "egr*_data[79]", "egr*_data[8*]", "egr*_data[9*]"]
reason = "the loss bitmap, zero in the base revision so that the pin list stays the same, and the reserved bits above it"

[[allow]]
what   = "unread_input"
names  = ["ing*_data[43]", "ing*_data[44]", "ing*_data[45]", "ing*_data[46]", "ing*_data[47]", "ing*_data[48]", "ing*_data[49]", "ing*_data[5*]", "ing*_data[6*]"]
reason = "reserved ingress bits, ignored"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "only htrans[1] tells NONSEQ and SEQ from IDLE and BUSY, and bursts are served as single transfers"
