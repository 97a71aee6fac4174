# what every release and grade shares: macros, scan, power, platform, decks, crossings and allowances

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement; test_mode only opens the clock gates and bypasses the reset synchronizers for scan, and is 0 in functional operation"

[power]
workload = "test=workload"
mode = "func"

# the layout is built on the kit's own technology LEF, whose via rule names the grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the extra rules take 73 minutes on this die and pass (make signoff-drc-extra, run 16); the command
# leaves them out of a release of this size too
[decks]
extra_rules = false

# crossings between the three clocks, each half of each crossing also clearing on the other domain's reset
[[crossing]]
scheme = "synchroniser"
from = ["u_entropy.u_read.read_pointer", "u_entropy.u_write.overrun_toggle", "u_entropy.u_write.write_pointer", "u_regs.u_cfg.request_toggle", "u_regs.u_core.ack_toggle"]
stages = 3
reason = "Gray-coded FIFO pointers and one-bit handshake toggles, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg.request_write", "u_regs.u_cfg.request_data", "u_regs.u_cfg.request_address"]
to = ["u_regs.u_core.access_write", "u_regs.u_core.access_data", "u_regs.u_core.access_address"]
reason = "held by the cfg half while its request toggle is pending, and taken by the core half after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_data"]
to = ["u_regs.u_cfg.cfg_rdata"]
reason = "held by the core half after an access, and taken by the cfg half after the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_entropy.u_write.words"]
to = ["u_entropy.u_read.word"]
reason = "FIFO words, written before the Gray write pointer moves and read only below the synchronized pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "trng_rst_n"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_entropy.u_core_reset.u_rst_sync.stage2", "u_entropy.u_trng_reset.u_rst_sync.stage2", "u_entropy.u_write.clearing", "u_regs.u_cfg_reset.u_rst_sync.stage2", "u_regs.u_core_reset.u_rst_sync.stage2"]
modes = ["func"]
reason = "each domain's released reset and the FIFO's clearing flag, synchronized into the other half of each crossing and applied there as a synchronous clear"

# three scan ports beyond the 29 chains that the layout needs
[[allow]]
what = "constant_output"
names = ["scan_out[29]", "scan_out[30]", "scan_out[31]"]
reason = "scan ports with no chain behind them, tied low"

[[allow]]
what = "unread_input"
names = ["scan_in[29]", "scan_in[30]", "scan_in[31]"]
reason = "scan ports with no chain behind them"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are word aligned, so the register port ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 15"
