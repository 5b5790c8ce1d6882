# Budgie-TDCR tile corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# technology and cells
if {[ord::get_db_tech] eq "NULL"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $::env(TILE_VT) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
}

# slow and fast corner timing
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
    set process [string toupper $corner]
    foreach flavour $::env(TILE_VT) {
        set library_dir $platform_dir/lib/NLDM
        read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
    }
}
