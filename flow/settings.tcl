# Flow settings

# Kit and platform views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds

# Extraction rules by corner, the kit's own from its calibre-derived sets,
# which sign-off also reads
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc set_cut_resistances {} {
    # Give the cuts the kit's resistance in ohms, as sign-off's extraction does
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
set rc_rules [dict create \
    slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre \
    fast $rcx_dir/rules.openrcx.sky130A.min.calibre]

# SRAM views made at build time by the view targets of the Makefile
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs [lmap name $sram_masters { string cat build/lib/runtime/$name.lef }]

# Liberty by corner, macros last
# The slow corner reads the aged copies (delays x1.08), the fast corner the kit's own.
set slow_libs [concat build/lib/aged/sky130_fd_sc_hd__ss_100C_1v60.lib \
    [lmap name $sram_masters { string cat build/lib/runtime/ss/${name}_TT_1p8V_25C.lib }]]
set fast_libs [concat $kit_cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    [lmap name $sram_masters { string cat build/lib/runtime/tt/${name}_TT_1p8V_25C.lib }]]
set typical_libs [concat $kit_cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    [lmap name $sram_masters { string cat build/lib/runtime/tt/${name}_TT_1p8V_25C.lib }]]

# Cells kept out of synthesis and repair
# Probes, low-power cells and the kapwr clock cells need supplies that the block
# has not. The enable flops are kept out because their scan twins (sedfxtp)
# are twice as slow as a plain scan flop behind a multiplexer.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}

# Special cells
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set lockup_master sky130_fd_sc_hd__dlxtn_1
set filler_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_masters {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
