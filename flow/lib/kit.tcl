set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx2_ASAP7_75t_R

# Fractional drives crowd the pins, and the flow inserts scan flops and clock gates itself
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Vt flavours go by their cell suffix: R, L, SL
proc cell_lefs {flavours} {
    global lef_dir
    set files {}
    foreach flavour $flavours {
        lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    return $files
}

# Corner is SS, TT or FF
proc liberty_files {corner flavours} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}
