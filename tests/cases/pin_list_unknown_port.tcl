read_db $::env(PIN_LIST_DATABASE)
set block [ord::get_db_block]

# The burst pad drives a port that the chip does not have.
[$block findBTerm burst] rename spare

file mkdir $::env(PIN_LIST_OUT)
write_db $::env(PIN_LIST_OUT)/unknown_port.odb
