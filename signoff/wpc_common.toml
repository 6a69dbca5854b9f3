# Sign-off configuration shared by the levels wpc and wpc8
# Included by signoff/wpc.toml and signoff/wpc8.toml, whose [vars] give the level's name.

# clk_cfg is clk_wr divided by two at the source, with a fixed phase
related_clocks = [["clk_wr", "clk_cfg"]]

[files]
synth = "build/$level/synth.v"
odb = "build/$level/final.odb"
gds = "build/$level/final.gds"

# Design-wide slew limit that the SDC sets
[timing]
max_slew_ns = 0.75

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wpc_capture.sdc"]

# Lookup table memory, one per track
# The layout is made with a run-time copy of the kit's LEF that gives every input pin a gate
# area, so that antenna repair protects it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/$level/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = [
  "g_track*.u_sram/u_macro/addr0*",
  "g_track*.u_sram/u_macro/addr1*",
  "g_track*.u_sram/u_macro/wmask0*",
]
reason = "The macro's Liberty limits its address and mask pins to a 0.04 ns transition, which no cell of the kit drives. The flow repairs against a copy of the view without that limit, and the SDC holds these pins to its design-wide 0.75 ns."

# Host address bits
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Addresses are byte addresses of 32-bit registers, so the two low bits select nothing and are ignored."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan ports stand in the RTL unread and tied low, and the chains are stitched after synthesis."

# Measurement FIFO crossings between clk_rww and clk_wr
[[crossing]]
scheme = "synchroniser"
from = [
  "g_track*.u_fifo/write_pointer",
  "g_track*.u_fifo/read_pointer",
  "g_track*.u_fifo/write_binary[3]",
  "g_track*.u_fifo/read_binary[3]",
]
stages = 3
reason = "Gray-coded FIFO pointers, each taken by a three-stage synchronizer on the other side. Synthesis shares the top Gray bit with the top bit of the binary count, which equals it."

[[crossing]]
scheme = "synchroniser"
from = [
  "g_track*.u_fifo/write_flush",
  "g_track*.u_fifo/read_flush",
  "g_track*.u_fifo/write_ack",
  "g_track*.u_fifo/read_ack",
]
stages = 2
reason = "FIFO flush flags and their acknowledges, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_track*.u_fifo/words*"]
reason = "FIFO words written on clk_rww and read on clk_wr only below the synchronized write pointer"

# Handshakes between clk_cfg and clk_rww
[[crossing]]
scheme = "synchroniser"
from = [
  "u_cfg_to_rww/request",
  "u_cfg_to_rww/acknowledge",
  "u_cfg_to_rww/stale",
  "u_status/request",
  "u_status/acknowledge",
]
stages = 2
reason = "Four-phase handshake requests and acknowledges, and the flag by which clk_rww asks for gain and clamp again after its reset, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_to_rww/held", "u_status/held"]
reason = "gain, clamp and drop counts held while their request is up, and loaded on the synchronized request"

# Reset status and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_rww/rst_q"]
reason = "the clk_rww domain reset, read by the host through a two-flop synchronizer for its status register and the gain resend"

[[crossing]]
scheme = "synchroniser"
from = ["rb_lol", "scan_trigger"]
reason = "asynchronous inputs from the read front end and the tester, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_wr_n", "rst_cfg_n", "rst_rww_n"]
modes = ["func"]
reason = "domain resets, each cleared at once and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_wr_n", "rst_cfg_n", "rst_rww_n"]
modes = ["shift", "capture"]
reason = "In scan mode a multiplexer after each reset synchronizer takes the domain reset straight from its port, so the tester holds every register's reset directly and keeps it steady while clocks run."

# Ports and domains that the tester holds in capture
[[crossing]]
scheme = "static"
from = ["s_axi_*"]
modes = ["capture"]
reason = "The tester holds the host inputs steady during a capture."

[[crossing]]
scheme = "static"
from = ["u_host/*", "u_wr_control/*"]
modes = ["capture"]
reason = "In capture the cfg domain sits on clk_scan, which the tester holds, so its registers do not change while clk_wr and clk_rww pulse and nothing they launch is taken there."

# Faults planted in copies of the design, each with the bench run that catches it
[[fault]]
patch = "tests/faults/lookup_bypass_removed.patch"
fails = "bench:run/test=collide,seed=8"

[[fault]]
patch = "tests/faults/fifo_write_reset_no_flush.patch"
fails = "bench:run/test=lock,seed=7"

[[fault]]
patch = "tests/faults/gain_clamp_not_resent.patch"
fails = "bench:run/test=resets,seed=5"
