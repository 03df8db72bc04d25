include = "signoff/lobatse_tr.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/lobatse_tr/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lobatse_tr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lobatse_tr.shift.sdc"]

# Macros: kit LEF, GDS stub and typical Liberty, with our own models of the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# Tied and unread AXI pins
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every write and read is answered OKAY, so both response codes are tied to zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words on 4-byte boundaries and address bits 1:0 are ignored; bytes are selected by the write strobes"

# Resets
[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
to = ["u_registers.s_axi_bvalid*", "u_registers.s_axi_rvalid*", "u_registers.axi_reset_sampled*"]
modes = ["func"]
reason = "the AXI reset pin clears bvalid and rvalid and holds the channels idle for one cycle at the first AXI edge that samples it low; a metastable sample there meets a master in reset. bvalid and rvalid see only the assertion. At the release they are already low and no transfer can be taken, so their inputs stay low. The idle flop samples the release too, but it acts only through the idle term, which the synchronized reset holds at the next AXI edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into a synchronizer of its own domain (three stages for rst_n, two for s_axi_aresetn)"

[power]
mode = "func"

# Scan ports carry no functional data; in func mode they take the budget of
# the pass-through pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
