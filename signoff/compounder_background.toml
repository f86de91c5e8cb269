include = "signoff/compounder.limits.toml"
name = "compounder_background"
design = "build/background/src/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/background/synth/compounder.v"
def = "build/background/eco/compounder.def"
gds = "build/background/final/compounder.gds"

[[mode]]
name = "func"
sdc = ["flow/compounder.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/compounder.sdc"]

# Sign-off reads the technology set-up's copy of the SRAM view, as the flow does. The kit's view limits
# the address and mask pins to 0.04 ns, which no cell drives. The copy holds every input, the clocks included,
# to 0.15 ns instead (flow/tech/setup.py, SRAM_PIN_SLEW), and otherwise matches the kit's view line for line.
# No pin is then left with a limit that no cell meets, so no [[timing.macro_pin]] entry stands. Such an
# entry would hold its pins to the design's 0.75 ns limit in place of the copy's 0.15 ns.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["build/background/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the scan ports stand in the RTL with outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, asserted and released at any time; each reaches only the first stage of a two-stage synchronizer without reset in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan test each domain takes its reset straight from its pin, which the tester holds inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers sit at word addresses, so the two byte-offset address bits are never read, and no register has a writable bit 30 or 31"

[frozen]
start = "build/eco/compounder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
