# Sign-off of the venc block

include = "signoff/venc.limits.toml"
design = "design.json"
patience = 3

# Results of make final, gds and synth
[files]
synth = "build/synth/venc.v"
def = "build/flow/9_final.def"
gds = "build/flow/venc.gds"

# Slow corner: the kit's Liberty with cell delays x1.08 for aging (make libs)
[[corner]]
name = "ss_100C_1v60"
lib = ["build/lib/aged/sky130_fd_sc_hd__ss_100C_1v60.lib"]

# Functional mode, with scan enable and scan mode held low
[[mode]]
name = "func"
sdc = ["constraints/venc_func.sdc"]
vars = { TEST_PINS = "held" }

# Scan shift at 25 MHz on both clocks, scan enable and scan mode high
[[mode]]
name = "shift"
sdc = ["constraints/venc_shift.sdc"]

# SRAMs: the run-time LEF with antenna gate areas, the aged view at the slow
# corner and the kit's typical view elsewhere
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/runtime/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/lib/aged/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lib/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/lib/aged/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

# The SRAMs' address and mask pins carry a 0.04 ns transition limit that no
# cell meets (a buf_16 gives 0.055 ns); they are held to the SDC's 0.75 ns
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns limit on address and mask pins lies below any cell's transition"

# Scan flops, chains and the lockup latch are added by the layout stages
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of chain 0, which holds the last hclk bit for half a cycle ahead of the first clk flop"
