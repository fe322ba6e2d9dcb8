design = "design.json"
patience = 4

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/tatoosh_tsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tatoosh_tsa_shift.sdc"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through tsa_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_reg", "u_apb_reset_sync.stage2_reg"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through tsa_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_closed_reg", "u_apb_regs.commit_ack_reg", "u_apb_regs.commit_toggle_reg", "u_apb_regs.config_loaded_reg", "u_apb_regs.link_state[*]_reg", "u_apb_regs.status_echo_reg", "u_apb_regs.status_toggle_reg"]
reason = "commit and status toggles, their acknowledges and each side's reset and link state, one bit each through tsa_sync; the two-bit link state is Gray coded"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.g_staged[*].g_lane[*].g_used.g_bit[*].g_flop.stored_reg", "u_apb_regs.commit_clear_reg"]
reason = "staged configuration, held while a commit is in flight, loaded into the core shadows by the synchronized commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_snapshot[*]_reg"]
to = ["u_apb_regs.status_copy[*]_reg"]
reason = "status snapshot, held until the APB side echoes the status toggle, copied on pclk by the synchronized toggle"

# the miss limit case, which the twelve runs of design.json leave no room for
[[extra_bench]]
top = "tatoosh_tsa_tb"
files = ["tb/tatoosh_tsa_tb.sv"]
plusargs = ["+test=miss_limit"]
