include = ["signoff/gerda_imd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final/gerda_imd.def"
gds = "build/flow/final/gerda_imd.gds"
synth = "build/flow/synth/gerda_imd.v"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/gerda_imd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gerda_imd.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; functional mode holds both test controls low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which the slave answers alike with a zero-wait OKAY, so the AHB-Lite port never needs htrans[0]"

# crossings, test mode first
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the port reset straight to the reset pins, so it stays controllable in test"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "both edges of the core reset pass two flops in each domain (u_core_reset_sync, u_hclk_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_request"]
reason = "the request level of the bridge, held until the acknowledge returns, enters the core through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_acknowledge"]
reason = "the acknowledge level enters the hclk domain through u_ahb.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_address", "u_ahb.bridge_write", "u_ahb.bridge_write_data"]
reason = "held from before the request rises until the acknowledge returns; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_read_data", "u_regs.bridge_error"]
reason = "loaded before the acknowledge rises and held until the next access; the bridge reads them only after its synchronized acknowledge"

# the kit's extra rules take the deck from about half an hour to over an hour and a half on this die, and a
# release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
