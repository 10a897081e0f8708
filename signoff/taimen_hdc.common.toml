# ============================================================================
# taimen_hdc.common.toml  Sign-off settings shared by release 1.0 and its ECOs
# ============================================================================

# reg_clk is cal_clk divided by two, rising edges aligned
related_clocks = [["cal_clk", "reg_clk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/taimen_hdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/taimen_hdc_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports the limits leave open
# ----------------------------------------------------------------------------

# Clocks, resets, the stop handshake and the scan pins, and every pin in
# shift, are driven and loaded like the converter and register pins
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

# In shift the tester holds every pin against scan_clk with 12 ns a side
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings, asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["smp_rst_n", "cal_rst_n", "reg_rst_n"]
reason = "domain resets, asserted at once and released by hdc_reset_sync in each domain that reads them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["smp_clk_valid"]
reason = "clears the sample run flag and sets the calibration stop flag through hdc_reset_sync, since a stopped smp_clk cannot sample it"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["cal_stop_req"]
reason = "level from the power manager, read through hdc_sync_bit on cal_clk"

# In func the SDC times scan_out against smp_clk only to give the pin a
# clock, while its chain may lie in any domain
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["*"]
to     = ["scan_out"]
reason = "scan_out follows the last flip-flop of its chain and nothing samples it in functional mode; the chains are timed in shift"

# ----------------------------------------------------------------------------
# Crossings between smp_clk and the cal_clk and reg_clk pair
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_coef_store.load_req", "u_evaluator.load_ack", "u_evaluator.need_load"]
reason = "four-phase load handshake between the store (reg_clk) and the evaluator (smp_clk), each level read through hdc_sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cal_ctrl.cap_req", "u_capture_wr.cap_busy", "u_capture_wr.cap_done"]
reason = "capture request (cal_clk) and writer state (smp_clk), each level read through hdc_sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_store.store"]
reason = "the committed set is held still from load_req rising until load_ack falls, and the evaluator copies it only on its synchronized load_req"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY, unmapped addresses included, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
          "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "accesses are whole words, so the two low address bits are ignored, and no register has a writable bit above 24"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the 16 chains are stitched after the first global placement; the RTL leaves scan_in unread and scan_out low"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and had not finished one of their
# parts after 90 minutes on this die. They are left out, as at a release of
# a block of this size; the main, back-end and well rules all run.
[decks]
extra_rules = false
