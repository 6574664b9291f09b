include = ["signoff/nfc_top.limits.toml", "signoff/nfc_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/top/synth/nfc_top.v"
def = "build/flow/top/final.def"
gds = "build/flow/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nfc_top.sdc"]

[[mode]]
name = "iso"
sdc = ["constraints/nfc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfc_top.sdc"]

[[macro]]
name = "nfc_bank"
lef = "build/flow/bank/views/nfc_bank.lef"
gds = "build/flow/bank/final.gds"
lib = { slow = "build/flow/bank/views/nfc_bank_slow.lib", typical = "build/flow/bank/views/nfc_bank_typical.lib", fast = "build/flow/bank/views/nfc_bank_fast.lib" }
report = "build/signoff/nfc_bank/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# the functional ports keep their budgets in scan shift
[[timing.port]]
name = ["req*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ret*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["miss*", "fill*"]
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 30.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the chains reach the banks' scan inputs only with test_mode at 1, so the functional comparison holds it at 0"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rt_sleep_req"]
to = ["u_pwr.u_sleep_sync.first_stage"]
reason = "the power manager's request is asynchronous to clk and passes a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "the APB crossing's level request (pclk) and acknowledge (clk) each pass a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core_up_sync.second_stage"]
to = ["u_apb.u_ready_view_sync.first_stage"]
reason = "the APB side's view of the core reset returns to the core side through a two-stage synchroniser, which holds off requests until that view has shown the reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_apb.u_core_reset_seen.first_stage", "u_apb.u_core_reset_seen.second_stage"]
reason = "the core reset is asserted asynchronously and released through a synchroniser in each domain that sees it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_apb_reset.first_stage", "u_apb.u_apb_reset.second_stage"]
reason = "the APB reset is asserted asynchronously and released through a synchroniser in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_index", "u_apb.hold_wdata", "u_apb.hold_write"]
to = ["u_apb.scratch", "u_apb.error_flags", "u_apb.error_count", "u_apb.bist_run", "u_apb.core_rdata"]
reason = "address, data and direction are held while the request is high, and the core side loads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata"]
to = ["u_apb.prdata"]
reason = "read data is held while the acknowledge is high, and the pclk side loads it only on the synchronised acknowledge"
