# Power grid: the platform's core grid, with Metal5 straps across the SRAMs

# Supplies
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
define_pdn_grid -name {grid} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {grid} -layers {TopMetal1 TopMetal2} -widths {5.0} -spacings {2.0} -core_offsets {4.5}
add_pdn_stripe -grid {grid} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} -followpins -extend_to_core_ring
add_pdn_stripe -grid {grid} -layer {TopMetal1} -width {2.200} -pitch {75.6} -offset {13.600} -extend_to_core_ring
add_pdn_stripe -grid {grid} -layer {TopMetal2} -width {2.200} -pitch {75.6} -offset {13.600} -extend_to_core_ring
add_pdn_connect -grid {grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {grid} -layers {TopMetal1 TopMetal2}

# SRAM grid. The macro's supply pins run upright on Metal4 and the core grid reaches no layer below
# TopMetal1 over the macro, so horizontal Metal5 straps cross the pins and join TopMetal1 above.
define_pdn_grid -macro -name {sram} -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} -voltage_domains {CORE} \
    -halo {1.0 1.0 1.0 1.0}
# An offset of 8 keeps the last strap 5 um inside the pin edge. At 4 it overhung that edge, and the
# router left two Metal5 shorts to VSS there.
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -spacing {2.0} -pitch {10.0} -offset {8.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
