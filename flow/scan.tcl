# Scan flip-flops in place of the plain ones
source flow/common.tcl
read_libraries
read_db $build_dir/floorplan.odb

# The swap comes ahead of the power grid because scan_replace crashes on this kit once the grid
# is built. Chains are stitched by location after placement, so scan inputs stay open here.
set block [ord::get_db_block]
proc count_flops {block} {
  set counts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $name]} {
      dict incr counts $name
    }
  }
  return $counts
}
puts "scan: before [count_flops $block]"
scan_replace
puts "scan: after [count_flops $block]"

write_db $build_dir/scan.odb
