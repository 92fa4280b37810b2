# Ellwangen-VLD sign-off configuration

include = "signoff/vld.limits.toml"
design = "design.json"
patience = 4

# The database to judge, the final one unless another stage is named (-D stage=placed)
[vars]
stage = "final"

[files]
synth = "build/vld/synth.v"
odb = "build/vld/$stage.odb"
gds = "build/vld/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
# The LEFs are the flow's run-time copies with a gate area on every input pin, for the antenna rule.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vld/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/vld/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain wiring and lockup latches are added by the flow after synthesis"

# Port budgets in the mode that the specification does not give
# The scan ports keep the stream budget in functional mode, and the functional ports keep their own
# budgets in shift mode, where they are timed against the 50 ns test clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["es_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ev_*"]
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# Latches
# The SRAMs' address and mask pins carry a 0.04 ns limit in the kit's Liberty
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM Liberty puts 0.04 ns on the address and mask pins of both ports, which no sky130_fd_sc_hd cell can drive; the flow repairs these pins to 0.2 ns through its copy of the SRAM Liberty, and OpenSTA accepts no transition limit on a pin, so the constraints cannot state the 0.2 ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts where a scan chain passes from one clock domain to the next"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "stc_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each asserted at once and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.release_stage[1]"]
modes = ["func"]
reason = "the core's released reset clears the ring node's core-ready synchronizer, so that the node raises no request while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_stc_time.send_toggle"]
reason = "the ring node's four-phase request and acknowledge, and the time base's toggle, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_wdata", "u_ring_node.access_write"]
reason = "the ring node holds address, data and direction from raising the request until the acknowledge falls, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_bad_address"]
reason = "the core holds read data and the address fault from raising the acknowledge until the request falls, and the ring node takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_stc_time.held_base", "u_stc_time.held_restart"]
reason = "the time base and its restart flag are held in the stc_clk domain from one toggle to the next, and the core loads them only on the synchronized toggle"

# Faults of this project
[[fault]]
patch = "tests/faults/queue_ahead_write_reset.patch"
fails = "bench:run/test=reset_queue+reset_overflow"

[[fault]]
patch = "tests/faults/queue_input_count_reset.patch"
fails = "bench:run/test=reset_queue+reset_overflow"

[[fault]]
patch = "tests/faults/queue_writer_half_reset.patch"
fails = "bench:run/test=reset_queue+reset_overflow"

[[fault]]
patch = "tests/faults/queue_lost_count_reset.patch"
fails = "bench:run/test=reset_queue+reset_overflow"
