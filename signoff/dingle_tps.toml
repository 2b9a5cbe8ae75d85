# ---------------------------------------------------------------------------
# dingle_tps.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/dingle_tps.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.pix_request", "u_status_cdc.pix_request"]
reason = "request flag of the register and status copies, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.fab_acknowledge", "u_status_cdc.fab_acknowledge"]
reason = "acknowledge flag of the register and status copies, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.transfer", "u_status_cdc.transfer_count", "u_status_cdc.transfer_flags"]
reason = "copy data loaded before its flag rises and held until the other side has taken it"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
modes  = ["func"]
reason = "pixel reset pin, released through the reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["pix_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchroniser, and the reset is a timed input in shift"
