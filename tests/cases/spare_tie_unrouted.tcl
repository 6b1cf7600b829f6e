# The wiring of one tie net of module 00 removed from a routed layout
# expect: is not routed

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Destroy the net's wire.
set net [$block findNet spare_00_low_0]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "spare_00_low_0 is missing or not routed"
    exit 1
}
odb::dbWire_destroy [$net getWire]
puts "wiring of spare_00_low_0 removed"
write_db $::env(CASE_OUTPUT)
