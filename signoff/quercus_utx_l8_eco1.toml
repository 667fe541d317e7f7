include = ["signoff/quercus_utx_l8.limits.toml", "signoff/quercus_utx_l8_eco1.frozen.toml"]
name = "quercus_utx_l8_eco1"
design = "designs/quercus_utx_l8_eco1.json"
patience = 4

# The level's build folder; a trial database elsewhere is judged with -D flow_build=FOLDER.
[vars]
flow_build = "build/quercus_utx_l8_eco1"

# The synthesized netlist of the patched RTL, so that equiv proves the new function.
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

# FROZEN LAYOUT
# The ECO starts from the derivative's final database as make rebuilds it. The [frozen] table is
# generated from the ECO's splice report, with the new flops on clock-tree leaves as its
# exceptions, and is held to the rebuilt copy below.

# GOALS
# The derivative's bench goals come with its limits. The ceiling on added cells is twice the
# count of the first patch, 403 (run eco1-place).

[[goal]]
figure = "cells_added"
max = 806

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
# make pin-table must run before the sign-off run to build the table. The pins do not change, so
# the ECO's table is held to the derivative's committed one.

[[rebuilt]]
committed = "handoff/quercus_utx_l8_pins.csv"
built = "build/handoff/quercus_utx_l8_eco1/quercus_utx_l8_eco1_pins.csv"

# make frozen-table must run before the sign-off run to build the table.

[[rebuilt]]
committed = "signoff/quercus_utx_l8_eco1.frozen.toml"
built = "build/quercus_utx_l8_eco1/frozen.toml"
