# Power grid: Metal1 rails and TopMetal1 straps, Metal5 over the SRAMs
source flow/common.tcl
read_db $build_dir/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. The notch's obstructions cut every strap and
# rail, so the grid follows the L. Metal5 runs parallel to the rails and would shade their via
# stacks, so it carries straps only over the SRAMs.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as full-height Metal4 stripes. Metal5 straps at a
# pitch below the shortest pin segment cross every one of them.
define_pdn_grid -name sram -macro -voltage_domains Core -halo {10 10 10 10} \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/pdn.odb
