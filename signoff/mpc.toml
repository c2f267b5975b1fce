include = ["signoff/mpc.limits.toml", "signoff/mpc.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mpc/1_synth.v"
odb = "build/mpc/6_final.odb"
gds = "build/mpc/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["fill_tuser[11]"]
reason = "bit 11 of fill_tuser is reserved and zero on every beat kind (doc/interface.rst, fill_tuser); the port's width is fixed by the block's interface"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*write_code*", "u_fifo*release_code*"]
reason = "FIFO write and release pointers in reflected Gray code, two mpc_sync flops in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring*request$*", "u_ring*acknowledge$*", "u_ring*target_configured$*", "u_ring*listening$*"]
reason = "request and acknowledge toggles of the configuration and counter snapshot handshakes, and the configuration targets' configured and listening levels, each through mpc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*entries*"]
reason = "FIFO words are read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring*hold*"]
reason = "holding registers of the configuration handshakes, captured when the synchronised request toggles, and of the counter handshakes, loaded only when the source answers a synchronised request; neither has a reset, so no reset changes one under the other side's capture"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_ring_n"]
modes = ["func"]
reason = "each domain releases its reset through mpc_reset_sync, and the counter handshakes' source sides release the ring reset through their own"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pix_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so in shift the resets reach the flops straight from the pins"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strapped at the chip level and never changed while the ring runs"

# ports that the locked limits leave without a driver or a shift budget
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[coverage.exclude]]
module = "mpc_coord"
text = ["default: begin"]
reason = "origin_state is a three-value enum in two bits that resets to ORIGIN_FREE and is only ever assigned its members, so the fourth code never occurs and the default arm is defensive"
