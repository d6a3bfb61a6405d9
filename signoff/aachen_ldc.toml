include = ["signoff/aachen_ldc.limits.toml", "signoff/bumps.toml"]
design = "design.json"
# 184,000 cells flat: every tool gets four times its default time-out
patience = 4

[files]
synth = "build/flow/results/asap7/aachen_ldc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/aachen_ldc/base/6_final.odb"
gds = "build/flow/results/asap7/aachen_ldc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
# The flow and sign-off read a copy of the kit's view without its power
# groups, so each macro carries only the power given under [power].
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/flow/lib/fakeram_256x128.lib" }
model = ["tb/ldc_tb_pkg.sv", "tb/fakeram_256x128.sv"]

# SCAN
# The locked limits give the scan ports their budget in the shift mode only.
# In the functional mode scan_en is 0, so scan_in reaches nothing, and
# scan_out shows the last flip-flop of its chain; both are held to the
# stream's budget so that every port is constrained in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and is synchronized at assertion and release by ldc_reset_sync"
# The shift mode only shifts the chains, and sign-off does not search it for
# crossings, so the resets need no entry there.

# TIED AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
  "m_axi_arcache", "m_axi_arprot"]
reason = "every read is one 64-byte-aligned INCR burst of four 16-byte beats on ID 0 with fixed cache and protection attributes (Interface of Aachen-LDC, AXI4 read master)"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "output pixels are RGB10A2 with alpha always 2'b11 (Interface of Aachen-LDC, Pixel formats)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (Interface of Aachen-LDC, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[62]", "m_axi_rdata[63]",
  "m_axi_rdata[94]", "m_axi_rdata[95]", "m_axi_rdata[126]", "m_axi_rdata[127]"]
reason = "source pixels are RGB10A2 and source alpha is ignored (Interface of Aachen-LDC, Pixel formats)"

[[allow]]
what = "unread_input"
names = ["m_axi_rid", "m_axi_rlast", "m_axi_rresp[0]"]
reason = "RID and RLAST are not checked, beats are counted, and RRESP[1] alone marks SLVERR and DECERR (Interface of Aachen-LDC, AXI4 read master)"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "address bits [1:0] and the protection bits are ignored (Interface of Aachen-LDC, AXI4-Lite slave)"
