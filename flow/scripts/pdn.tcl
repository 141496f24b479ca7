# Core supply grid
#
# Feed. The supply pads sit on the north and south edges and feed the pad
# ring's own supply rails, which run round all four sides. The core ring takes
# its current from those rails over TopMetal2 straps that -connect_to_pads draws
# on the east and west sides, from the pads' TopMetal1 rails to the ring's
# TopMetal1 segments. On the north and south sides the straps that it draws
# from the pads stop 2 um short of the ring's TopMetal2 segments and join
# nothing, and with those segments 5 um apart (see the ring below) it draws
# none on the north side.
#
# Sizing, for 3% static drop per rail (36 mV at 1.2 V). The grid is sized for
# about 110 mA per rail, the functional estimate with all twelve macros in BIST
# on top, on the assumption that current enters on the north and south edges
# and the TopMetal1 straps carry it over the full 2,393 um height; as drawn it
# enters on the east and west sides (above), so this is an estimate of a feed
# that the grid does not have, and sign-off's IR analysis measures the grid as
# drawn. A strap fed from both ends with
# an even load drops I R L / 8 W, so the drop over the straps of one net is
#   0.11 A * 0.021 ohm/sq * 2,393 um / (8 * W)
# and the 23 straps of 5 um that the 75.6 um pitch fits across the core
# (W = 115 um) give 6.0 mV. That leaves room for the ring,
# the via stacks and the Metal1 rails, where a rail between straps 75.6 um
# apart drops about 2 mV. The technology LEF's DC limits are 15 mA/um on
# TopMetal1, 16 on TopMetal2, 2 on Metal2 to Metal5, 1 on Metal1 and 0.4 mA per
# Via1 to Via4 cut. A strap carries 2.5 mA at each end (0.5 mA/um), and every
# rail crossing has its own via stack for well under 0.4 mA.

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Cells kept from the resizer are skipped by global_connect, so they are let
# go for the moment it takes to join their supply pins.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The ring sits in the 30 um between the core and the pads' inner edge, and
# joins the supply pads on the north and south sides. Its north and south
# segments are on TopMetal2 and run the full core width side by side, so their
# 5 um spacing keeps the kit's recommended rule TM2.bR (5.0 um beside a
# TopMetal2 line wider than 5.0 um over a run of more than 50 um): 4 + 10 + 5 +
# 10 = 29 um of the 30. The pads keep TopMetal2 47.5 um back from their inner
# edge. The east and west segments are on TopMetal1, which has no such rule.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
    -spacings {2.0 5.0} -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 \
    -offset 18.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 \
    -offset 18.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# memories
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them
# and climb to the TopMetal1 straps above. Twelve 2 um straps over a macro
# carry 48 mA against a BIST draw of under 10 mA.
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $memories \
    -orient {R0 MX MY R180} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

# A macro on end has its Metal4 supply pins lying flat, so the TopMetal1
# straps cross them and join them through a via stack.
define_pdn_grid -name macro_grid_upright -voltage_domains CORE -macro -cells $memories \
    -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro_grid_upright -layers {Metal4 TopMetal1}

