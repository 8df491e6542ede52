# Logic netlist of a placed DEF, for the equivalence job
# Taps, fillers and decaps carry no logic and have no Liberty, so they go.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x21 fakeram7_128x64} {
    read_lef $platform/lef/$ram.lef
}
read_def $::env(EQUIV_DEF)

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "netlist from $::env(EQUIV_DEF): $removed physical cells left out"
write_verilog $::env(EQUIV_NETLIST)
