# Constraints of one mode as the hand-off views carry them, resolved on the finished chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(VIEW_MODE)

foreach lib [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        {*}[glob $sram/RM_IHPSG13_1P_512x*_c2_bm_bist_typ_1p20V_25C.lib]] {
    read_liberty $lib
}
read_db $::env(FLOW_FINAL)/6_final.odb
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc

write_sdc -no_timestamp $::env(FLOW_VIEWS)/zamora_chip_$mode.sdc
