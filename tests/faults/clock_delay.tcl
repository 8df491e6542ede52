# Deliberate test fault: three delay cells in front of one register's clock
# pin, in a copy of a routed database. The clock check must fail on it.
set input $::env(FAULT_INPUT)
set output $::env(FAULT_OUTPUT)
set sink_name $::env(FAULT_SINK)
set delay_master HB4xp67_ASAP7_75t_R
set delay_count 3

read_db $input
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $delay_master]
set sink [$block findInst $sink_name]
if {$sink eq "NULL" || $master eq "NULL"} {
    puts "clock fault: $sink_name or $delay_master not found"
    exit 1
}

# Extraction stops on the new cells' unrouted pins, so the copy keeps no
# signal wires and the check estimates parasitics from placement instead
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set clock_pin [$sink findITerm CLK]
set net [$clock_pin getNet]
set location [$sink getLocation]
$clock_pin disconnect
for {set index 0} {$index < $delay_count} {incr index} {
    set cell [odb::dbInst_create $block $master clock_fault_delay$index]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net$index]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net

write_db $output
puts "clock fault: $delay_count x $delay_master ahead of $sink_name/CLK, signal wires removed"
