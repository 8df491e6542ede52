# Test fault: a working register's clock pin on a spare group's tie net, in a
# copy of a layout. The clock check must fail on it.
set input $::env(FAULT_INPUT)
set output $::env(FAULT_OUTPUT)
set sink_name $::env(FAULT_SINK)
set tie_name $::env(FAULT_TIE)

read_db $input
set block [ord::get_db_block]
set sink [$block findInst $sink_name]
set tie [$block findInst $tie_name]
if {$sink eq "NULL" || $tie eq "NULL"} {
    puts "clock tie fault: $sink_name or $tie_name not found"
    exit 1
}
set clock_pin [$sink findITerm CLK]
set clock_net [$clock_pin getNet]
set tie_net [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
if {$clock_pin eq "NULL" || $clock_net eq "NULL" || $tie_net in {"" NULL}} {
    puts "clock tie fault: $sink_name has no clocked CLK, or $tie_name drives no net"
    exit 1
}

# Extraction stops on the moved pin, which no wire reaches, so the copy
# keeps no signal wires and the check estimates parasitics from placement
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Spares placed with the design keep their tie nets untouchable, which the
# copy lifts for the one pin it moves
set clock_name [$clock_net getName]
$clock_pin disconnect
$tie_net setDoNotTouch 0
$clock_pin connect $tie_net

write_db $output
puts "clock tie fault: $sink_name/CLK moved from $clock_name to [$tie_net getName] ([[$tie getMaster] getName] $tie_name), signal wires removed"
