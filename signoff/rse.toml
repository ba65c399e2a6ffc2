# Block rse, flat, the only level
include = "signoff/rse.limits.toml"
design = "design.json"

[files]
synth = "build/rse/synth.v"
odb = "build/rse/final.odb"
gds = "build/rse/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are low"

# In shift mode test_mode drives both resets straight from their ports, past the synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports drive the flip-flops directly during scan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xfer_req"]
reason = "register port request level, cfg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.xfer_ack"]
reason = "register port acknowledge level, clk to cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.irq_level"]
reason = "interrupt level, clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xfer_we", "u_cfg_port.xfer_addr", "u_cfg_port.xfer_wdata"]
reason = "request bundle, held from before the request rises until the acknowledge returns, and taken in clk only at the edge after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.xfer_rdata"]
reason = "read data, loaded before the acknowledge rises and held until the next request, taken in cfg_clk at the edge after the synchronized acknowledge rises"
