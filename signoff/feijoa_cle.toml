include = "signoff/feijoa_cle.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/feijoa_cle/synth.v"
odb = "build/feijoa_cle/final.odb"
gds = "build/feijoa_cle/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# Structure
[[allow]]
what = "constant_output"
names = ["cmd_done_index[14]", "ctx_req_index[14]", "rx_res_index[14]", "tx_res_index[14]"]
reason = "bit 14 is bank bit 3 of the entry index, which only a ninth bank sets; the ports keep four bank bits for every bank count"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
    "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the two low address bits are ignored, and CTRL uses only write data bits 1:0, so bits 31:2 are listed and bits 1:0 are not"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.sync_stage1"]
modes = ["func"]
reason = "the core reset pin enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_rst_sync_apb.sync_stage1"]
modes = ["func"]
reason = "the APB reset pin enters only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clear_pending", "u_apb.snapshot_pending"]
reason = "clear and snapshot requests, levels of a four-phase handshake, into the core through u_apb.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["clear_acknowledge", "snapshot_acknowledge", "hold_off", "u_apb.command_busy"]
reason = "acknowledges and the init and command busy levels, back to APB through u_apb.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["snapshot"]
to = ["u_apb.read_data"]
reason = "the counter holding registers change only while snapshot_busy is 1 and are read by APB after its acknowledge has crossed"
