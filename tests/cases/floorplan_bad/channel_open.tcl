# Soft blockages over the macro channels removed
read_db $::env(DB)
set block [ord::get_db_block]

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

write_db $::env(OUTPUT)
