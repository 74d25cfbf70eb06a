# Environment: DATABASE and OUTPUT. The layout's placement without fill
# cells, as the floorplan check reads a placed design.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 990 "$removed fill cells left out"
write_def $::env(OUTPUT)
