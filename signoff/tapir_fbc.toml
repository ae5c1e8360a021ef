include = "signoff/tapir_fbc.limits.toml"
design = "design.json"
# The top reads eight partitions' layouts flat: its tools get six times the time
patience = 6

[files]
synth = "build/flow/tapir_fbc/results/1_synth.v"
odb = "build/flow/tapir_fbc/results/6_final.odb"
gds = "build/flow/tapir_fbc/results/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "fbc_dec"
lef = "build/flow/fbc_dec/views/fbc_dec.lef"
gds = "build/flow/fbc_dec/views/fbc_dec.gds"
lib = { slow = "build/flow/fbc_dec/views/fbc_dec_slow.lib", fast = "build/flow/fbc_dec/views/fbc_dec_fast.lib", typical = "build/flow/fbc_dec/views/fbc_dec_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tapir_fbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tapir_fbc.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through fbc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.*"]
reason = "four-phase register request from clk_reg into clk_core"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and chained after placement"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rresp[0]", "scan_in[35]", "scan_in[34]", "scan_in[33]", "scan_in[32]"]
reason = "AWID is always 0, so BID carries nothing; RRESP bit 1 alone tells an error; the top's own chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_arlen[7]", "axi_arlen[6]", "axi_arlen[5]", "axi_awlen[7]", "axi_awlen[6]", "axi_awlen[5]", "axi_awlen[4]", "axi_awlen[3]", "axi_awlen[2]", "axi_araddr[4]", "axi_araddr[3]", "axi_araddr[2]", "axi_araddr[1]", "axi_araddr[0]", "axi_awaddr[4]", "axi_awaddr[3]", "axi_awaddr[2]", "axi_awaddr[1]", "axi_awaddr[0]"]
reason = "AWID is 0; reads are at most 32 beats and writes 4; every address is 32-byte aligned"

# Scan ports are static in functional mode, but the partition views time
# scan_in and scan_out against clk_core, so they keep a quarter cycle outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2344]
output_ns = [0.0, 0.2344]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
