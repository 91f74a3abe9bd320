# supply nets; the macros' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails straight up to TopMetal1 stripes, and a TopMetal1 ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes over the macros cross their upright Metal4 supply pins. A Metal5 stripe in the
# core grid blocks the rails' via stacks to TopMetal1 (PDN-0179), so Metal5 carries supply only here.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
