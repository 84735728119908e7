read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Unplaced buffers worth 15% of the core take any design above 37% over the
# 52% target.
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set extra [expr {0.15 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($extra / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master overfill_$index
}
puts "added $count sg13g2_buf_16, [format %.0f [expr {$extra / $dbu / $dbu}]] um2"

file mkdir build/layout_check/cases
write_db build/layout_check/cases/overfill.odb
