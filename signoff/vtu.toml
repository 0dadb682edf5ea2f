include = "signoff/vtu.limits.toml"
design = "design.json"

# The block has some 110,000 cells, so each tool gets four times its usual time.
patience = 4

[files]
synth = "build/vtu/1_2_yosys.v"
odb = "build/vtu/final.odb"
gds = "build/vtu/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/vtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vtu_shift.sdc"]

# Scan ports in functional mode
# Nothing is shifted while scan_en is low, but the chains still run from and
# to the pins, so they keep the shader port's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# SRAM macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through one synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the flops' resets from the pins"

[[crossing]]
scheme = "reset"
from = ["u_clkctl.u_core_rst_sync.q"]
reason = "the synchronized core reset clears the clk_cfg ready synchronizer at once, at any point of the clk_cfg cycle; its output reaches the next state of cfg_ack alone, so a reset at the edge that ends an access either finishes it or leaves it to be done again after the walk, never half of each; it is released while the core's ready flag, its data input, is still low, so the release cannot make it metastable"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "the registered request of the register port, synchronized into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.core_ready"]
reason = "the core's acknowledge and ready flag, synchronized into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_we", "u_cfg_port.core_addr", "u_cfg_port.core_wdata"]
reason = "access fields held in clk_cfg while the request is up, read in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held in clk_core until the request falls, loaded into cfg_rdata only after the synchronized acknowledge"

# Scan
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address of 32-bit registers; bits 1 and 0 are ignored, as the interface page says"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_cfg to clk_core flops; they hold the shifted bit for half a cycle"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enables and the chains are added after synthesis; clock gate test enables move to scan_mode there too"

# Hand-off views
# The committed abstract and timing models must equal what make views
# builds from the final database.
[[rebuilt]]
committed = "views/vtu.lef"
built = "build/views/vtu.lef"

[[rebuilt]]
committed = "views/vtu_*.lib"
built = "build/views/vtu_*.lib"
