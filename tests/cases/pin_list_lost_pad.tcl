read_db $::env(PIN_LIST_DATABASE)
set block [ord::get_db_block]

# The interrupt pad leaves the ring, its bond pad stays.
odb::dbInst_destroy [$block findInst u_pad_irq]

file mkdir $::env(PIN_LIST_OUT)
write_db $::env(PIN_LIST_OUT)/lost_pad.odb
