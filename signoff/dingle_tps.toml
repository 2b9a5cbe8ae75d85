# ---------------------------------------------------------------------------
# dingle_tps.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = ["signoff/dingle_tps.limits.toml", "signoff/power_sources.toml"]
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

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has zero wait states and never signals an error, so HREADYOUT is always 1 and HRESP always OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, and IDLE and BUSY alike, so only HTRANS[1] matters"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field above bit 26"

[[allow]]
what   = "unread_input"
names  = ["hs_tdata[12]", "hs_tdata[13]", "hs_tdata[14]", "hs_tdata[15]",
          "hs_tdata[28]", "hs_tdata[29]", "hs_tdata[30]", "hs_tdata[31]",
          "hs_tdata[44]", "hs_tdata[45]", "hs_tdata[46]", "hs_tdata[47]",
          "hs_tdata[60]", "hs_tdata[61]", "hs_tdata[62]", "hs_tdata[63]",
          "hs_tdata[76]", "hs_tdata[77]", "hs_tdata[78]", "hs_tdata[79]",
          "hs_tdata[92]", "hs_tdata[93]", "hs_tdata[94]", "hs_tdata[95]",
          "hs_tdata[108]", "hs_tdata[109]", "hs_tdata[110]", "hs_tdata[111]",
          "hs_tdata[124]", "hs_tdata[125]", "hs_tdata[126]", "hs_tdata[127]"]
reason = "heights are 12 bits in 16-bit lanes, and bits 15 to 12 of every lane are ignored"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "tps_reset_sync"
text   = ["test_mode ? rst_n_in : released"]
reason = "test_mode is held low in functional operation; the bypass is exercised by the scan shift simulation of the routed netlist (make scan-sim), which with test_mode high loads every chain with the opposite of each flop's reset value, pulses pix_rst_n and then fab_rst_n with the clocks stopped, and checks that every flop of the pulsed reset shifts out its reset value and every other flop its loaded value"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The kit's extra rules run on one core and took 5.2 hours on this die;
# a release run of a block of over 10,000 cells leaves them out too, so
# make -f decks.mk runs them on their own (Extra DRC rules and stricter antenna deck).
[decks]
extra_rules = false
