# Output register strip released before legalization
# The strip has guided global placement. Detailed placement's improvement
# passes move some registers across its edge and then fail its region check
# (DPL-0008), so the region is removed and the registers stay where they are.

set block [ord::get_db_block]
set group [$block findGroup output_registers]
if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
}
set region [$block findRegion output_registers]
if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
}
