# ============================================================================
# berwick_pac.toml: sign-off configuration of berwick_pac
# ============================================================================

include = "signoff/berwick_pac.limits.toml"
design = "design.json"
# Gate simulation and extraction of 64,000 cells outlast the default time-outs.
patience = 3

# The flow's build folder; make signoff passes its own with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------------
# Every port is driven by a BUFx4 and loads 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift runs every port against tclk, with a fifth of its period outside.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Outside shift the scan ports run against cclk.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# In capture the APB registers run on tclk with the functional budget.
[[timing.port]]
name      = "apb_*"
modes     = ["capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Test-mode bench
# ----------------------------------------------------------------------------
# Capture pulses, reset bypass and the pclk mux, which the main bench never
# reaches because it holds test_mode and scan_en low.
[[extra_bench]]
top      = "pac_test_mode_tb"
files    = ["tb/pac_tb_pkg.sv", "tests/testmode/pac_test_mode_tb.sv"]
plusargs = ["+test=testmode"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Scan outputs of the pclk and lclk chains. Chains are stitched by
# location, so the flip-flop that ends each of them follows the placement
# (run 10: apb_prdata[17] and u_link.ltx_tag_q[2]; run 13:
# u_regs.config_value[3] and u_link.ltx_handle_q[9]), and a new placement
# needs this entry renewed from the sign-off's list of unlisted crossings.
# It comes first, so that it takes these paths before the qualified entry
# of u_regs.config_value below.
[[crossing]]
scheme = "other"
from   = ["u_regs.config_value", "u_link.ltx_handle_q"]
to     = ["scan_out"]
reason = "the last flip-flops of the pclk and lclk scan chains drive their scan_out ports, which func and capture time against cclk; the ports carry data only in shift, where tclk clocks every chain"

# Reset ports, functional mode
[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n", "lclk_rst_n", "pclk_rst_n"]
modes  = ["func"]
reason = "each reset port enters its domain through pac_reset_sync"

# Reset ports, test modes
[[crossing]]
scheme = "other"
from   = ["cclk_rst_n", "lclk_rst_n", "pclk_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode takes each reset past its synchronizer, and the tester holds the resets still around shift and capture"

# Link, cclk to lclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_link.req_write_gray", "u_link.rsp_read_gray", "u_link.cross_state[1]", "u_link.core_reset"]
reason = "Gray pointers of the request and response FIFOs, and the crossing reset (bit 1 of the crossing state register) and core reset levels, each through pac_sync"

# Synthesis keeps one register for a Gray pointer's top bit and the equal top
# bit of its binary count, under the binary count's name.
[[crossing]]
scheme = "synchroniser"
from   = ["u_link.req_read_bin[2]", "u_link.rsp_read_bin[6]", "u_link.rsp_write_bin[6]"]
reason = "top bits of the Gray pointers of the request and response FIFOs, equal to the top bits of their binary counts, each through pac_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_link.g_req_slot*.slot_data"]
reason = "request FIFO words, read only behind the synchronized write pointer"

# Link, lclk to cclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_link.req_read_gray", "u_link.rsp_write_gray", "u_link.flush_ack", "u_lclk_rst.stage2"]
reason = "Gray pointers of the request and response FIFOs, the flush acknowledge and the lclk reset level, each through pac_sync"

# APB registers, pclk and cclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snap_request", "u_regs.config_toggle", "u_regs.snap_ack", "u_regs.core_reset_cclk", "u_regs.link_reset_lclk"]
reason = "request and acknowledge toggles of the counter snapshot and the configuration, and the status levels, each through pac_sync"

[[crossing]]
scheme = "reset"
from   = ["u_regs.pclk_reset"]
reason = "the pclk reset level enters cclk through the configuration's pac_sync and clears the cclk copy of the configuration"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_value", "u_regs.snapshot"]
reason = "configuration and counter snapshot words, held until their toggle has crossed"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ltx_flit[48]", "ltx_flit[49]", "ltx_flit[50]", "ltx_flit[51]", "ltx_flit[52]", "ltx_flit[53]",
          "ltx_flit[54]", "ltx_flit[55]", "ltx_flit[56]", "ltx_flit[57]", "ltx_flit[58]", "ltx_flit[59]",
          "ltx_flit[60]", "ltx_flit[61]", "ltx_flit[62]", "ltx_flit[63]", "ltx_flit[64]", "ltx_flit[65]",
          "ltx_flit[66]", "ltx_flit[67]", "ltx_flit[68]", "ltx_flit[69]", "ltx_flit[70]", "ltx_flit[71]",
          "ltx_flit[72]", "ltx_flit[73]", "ltx_flit[74]", "ltx_flit[75]", "ltx_flit[76]", "ltx_flit[77]",
          "ltx_flit[78]", "ltx_flit[79]", "ltx_flit[80]", "ltx_flit[81]", "ltx_flit[82]", "ltx_flit[83]",
          "ltx_flit[84]", "ltx_flit[85]", "ltx_flit[86]", "ltx_flit[87]", "ltx_flit[88]", "ltx_flit[89]",
          "ltx_flit[90]", "ltx_flit[91]", "ltx_flit[92]", "ltx_flit[93]", "ltx_flit[94]", "ltx_flit[95]",
          "ltx_flit[96]", "ltx_flit[97]", "ltx_flit[98]", "ltx_flit[99]", "ltx_flit[100]", "ltx_flit[101]",
          "ltx_flit[102]", "ltx_flit[103]", "ltx_flit[104]", "ltx_flit[105]", "ltx_flit[106]", "ltx_flit[107]",
          "ltx_flit[108]", "ltx_flit[109]", "ltx_flit[110]", "ltx_flit[111]", "ltx_flit[112]", "ltx_flit[113]",
          "ltx_flit[114]", "ltx_flit[115]", "ltx_flit[124]", "ltx_flit[125]", "ltx_flit[126]", "ltx_flit[127]"]
reason = "a request flit has zeros in bits 115:48 and the type 4'h1 in bits 127:124 (interface, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, so bits 1:0 are ignored, and the only writable register, CONFIG, holds bits 5:0 (interface, APB registers)"
