include = "signoff/quercus_utx_l8b.limits.toml"
name = "quercus_utx_l8b"
design = "designs/quercus_utx_l8b.json"
patience = 4

# The level's build folder; a trial database elsewhere is judged with -D flow_build=FOLDER.
[vars]
flow_build = "build/quercus_utx_l8b"

# The synthesized netlist of the ECO's patched RTL, so that equiv proves its function.
[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/quercus_utx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/quercus_utx_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_utx.u_cdc.config_down", "u_utx.u_cdc.config_saw_down", "u_utx.u_cdc.core_down", "u_utx.u_cdc.core_saw_down", "u_utx.u_cdc.request_toggle", "u_utx.u_cdc.response_toggle"]
reason = "request and response toggles and the link flags of the register port, each through a two-flop utx_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_utx.u_core_reset.stage"]
reason = "core reset port, asserted asynchronously and released through utx_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_utx.u_cfg_reset.stage"]
reason = "configuration reset port, asserted asynchronously and released through utx_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_utx.u_cdc.request_write", "u_utx.u_cdc.request_addr", "u_utx.u_cdc.request_wdata"]
to = ["u_utx.acc_write", "u_utx.acc_addr", "u_utx.acc_wdata"]
reason = "request fields held from the toggle until the response, captured on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_utx.u_cdc.response_rdata", "u_utx.u_cdc.response_err"]
to = ["cfg_rdata", "cfg_err"]
reason = "response fields held until the next request, captured on the synchronized response toggle"

# PORTS
# The locked limits budget the scan ports in shift mode. In functional mode they keep the
# same shares, and the clock, reset and test inputs get the driver of every other input.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# HAND-OFF
# make pin-table must run before the sign-off run to build the table. Revision B is a drop-in for
# the derivative, so its table is held to the derivative's committed one.

[[rebuilt]]
committed = "handoff/quercus_utx_l8_pins.csv"
built = "build/handoff/quercus_utx_l8b/quercus_utx_l8b_pins.csv"
