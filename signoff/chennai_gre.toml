# Chennai-GRE sign-off configuration
include = ["signoff/chennai_gre.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/chennai_gre/1_synth.v"
odb = "build/chennai_gre/6_final.odb"
gds = "build/chennai_gre/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chennai_gre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chennai_gre.sdc"]

# board-side drivers and loads, as the interface document states
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAMs: the kit's Liberty and LEF, with the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_res_fifo.read_gray", "u_res_fifo.read_binary[3]", "u_res_fifo.u_write_sync.d", "u_rb_fifo.read_gray", "u_rb_fifo.read_binary[3]", "u_rb_fifo.u_write_sync.d"]
reason = "Gray pointers of the result and readback FIFOs, each synchronized in two stages in the other domain; the pointer's top Gray bit equals its top binary bit, which synthesis keeps as one register"

[[crossing]]
scheme = "synchroniser"
from = ["u_rb_req.request_toggle", "u_rb_req.done_toggle"]
reason = "readback request and done toggles of the four-phase handshake, each synchronized in two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_sched_n", "u_reset.sched_rst_q"]
reason = "each reset pin reaches both domains, and the clk_sched reset register reaches clk_core, only through two-stage reset synchronizers, so that either reset clears both domains; rst_core_n enters the clk_sched synchronizer from its pin"

[[crossing]]
scheme = "qualified"
from = ["u_res_fifo.storage", "u_rb_fifo.storage"]
reason = "FIFO words are written before the write pointer moves and read only where the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_rb_req.slot_held"]
reason = "the requested slot is held from the request toggle until the synchronized done toggle returns"
