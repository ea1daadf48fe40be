include = ["signoff/honiton_noc_rev_b.limits.toml", "signoff/honiton_noc.limits.toml", "signoff/honiton_noc_rev_b.frozen.toml"]
design = "design.json"
name = "honiton_noc_rev_b"
# As revision A: the timing audit walks the 2,352 ports one at a time on extracted wires
patience = 6

# Revision B is a script on revision A's final database (eco/revision_b.tcl and the scripts it leads to)
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/revision_b_final.odb"
gds = "build/flow/revision_b_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_rev_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the chains are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own noc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode noc_reset_sync passes each reset pin straight through, so the tester drives the resets"

# Configuration crossing: a four-phase handshake whose request and acknowledge pass noc_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.move_active", "u_regs.u_cdc.read_request", "u_regs.u_cdc.acknowledge", "config_loaded", "u_regs.u_cdc.config_wanted"]
reason = "the move and read requests (move_active is the move request flop), the acknowledge and the fabric state, each through a two-flop noc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed", "u_regs.read_address", "u_regs.u_cdc.status_holding"]
reason = "the committed set and the read address are held while a request is out, and the fabric loads them on the synchronized request; the status word is held until the request falls and is taken on the synchronized acknowledge"

# Register port bits above the register map
[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register has a field above bit 23 except ID, whose bits 31 to 24 are the constant 0x48, so these read 0 as the register map gives"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has a field above bit 23, so writes ignore these bits as the register map gives"
