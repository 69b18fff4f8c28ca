include = "signoff/channel_tracker.limits.toml"
design = "designs/channel_tracker_eco1.json"

[files]
synth = "build/eco1/synth/channel_tracker.v"
odb = "build/eco1/final/final.odb"
gds = "build/eco1/final/channel_tracker.gds"

# the SRAM views exist at m55C only, so the fast corner takes them from there
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib"]
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["apb_prdata[15]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "register bits that no register defines read as zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[3]", "apb_pwdata[15]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte-address bits and the protection type are ignored, and no register has a bit in the write data or strobes named"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_ack", "u_config_sync.config_request", "u_config_sync.copy_request", "u_config_sync.status_ack", "u_config_sync.status_request"]
reason = "request and acknowledge bits of the configuration and status handshakes, each into a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted at once and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset is asserted at once and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2"]
reason = "the synchronized APB reset clears the core's two-stage apb_running synchronizer at once, so that the core stops loading its status word while the APB side is in reset"

[[crossing]]
scheme = "qualified"
from = ["captured_locked", "captured_events"]
to = ["u_registers.status_live", "u_registers.status", "u_registers.u_gate.u_cell.GATE"]
reason = "held status word of the core, loaded by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_config", "u_config_sync.held_valid"]
to = ["core_config", "u_config_sync.copy_accepted"]
reason = "held configuration word and its valid flag, taken by the core only after the synchronized request, while the APB side holds them still"


# metal-only change on the spare cells of release 1.0.1
# layers names the layers that must stay as they are. The change is routed on
# Metal1 to Metal4 and Via1 to Via3, so every layer above them is kept,
# Metal5 and TopMetal1 with the grid on them included.
[frozen]
start = "build/final/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# abstract of 1.1, which must equal that of 1.0.1 since pins and outline stay
[[rebuilt]]
committed = "views/channel_tracker_eco1.lef"
built = "build/eco1/views/channel_tracker.lef"
