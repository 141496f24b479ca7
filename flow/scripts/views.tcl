# Hand-off views of the finished chip: abstract, netlist, parasitics
set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach lib [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        {*}[glob $sram/RM_IHPSG13_1P_512x*_c2_bm_bist_typ_1p20V_25C.lib]] {
    read_liberty $lib
}
read_db $final/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ZAMORA_SDC)

write_abstract_lef -bloat_occupied_layers $views/zamora_chip.lef
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_* sg13g2_Filler* sg13g2_Corner} \
    $views/zamora_chip.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/zamora_chip.spef
file copy -force $final/6_final.gds $views/zamora_chip.gds
