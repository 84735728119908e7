source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(STAGE)
set_thread_count $thread_count
read_db $out/$stage.odb

# Extraction drops the router's minimum-area patches from the database in memory, so
# this session writes parasitics only.
source flow/rc.tcl
write_signoff_parasitics $out/$stage
