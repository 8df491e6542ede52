# Flip-flops and clock gates of the synthesized netlist
set input $::env(NETLIST_INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011

if {![file exists $input]} {
    puts "netlist check: $input is missing"
    exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x21 fakeram7_128x64} {
    read_lef $platform/lef/$ram.lef
}
read_verilog $input
link_design tru

set faults 0
proc fault {text} {
    puts "netlist check: $text"
    incr ::faults
}

# Scan twins
# Every flop is a DFFHQN, which the flow swaps for the SDFH of its size, but
# the two synchroniser flops, which stay off the chains. Latches are faults.
set flops 0
set sync_flops 0
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
        {^DFFHQNx[123]_} {
            incr flops
        }
        {^DFFASRHQNx1_} {
            if {[string match u_reset_sync.* $name]} {
                incr sync_flops
            } else {
                fault "$name ($master) has no scan twin and is outside u_reset_sync"
            }
        }
        {^(DFF|SDF|DHL|DLL)} {
            fault "$name ($master) is no flip-flop with a scan twin"
        }
        {^ICG} {
            lappend gates $inst
        }
    }
}
if {$sync_flops != 2} {
    fault "u_reset_sync has $sync_flops asynchronous-reset flops, not 2"
}

# Gates of the RTL are named u_icg, and each one that synthesis added must
# drive eight flops or more
set added 0
foreach gate $gates {
    set name [$gate getName]
    if {[string match *.u_icg $name]} {
        continue
    }
    incr added
    set loads 0
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                incr loads
            }
        }
    }
    if {$loads < 8} {
        fault "clock gate $name drives $loads flip-flops, fewer than 8"
    }
}

puts "netlist check of $input: $flops scan-ready flip-flops, $sync_flops synchroniser flops, [llength $gates] clock gates of which $added added by synthesis, $faults faults"
exit [expr {$faults > 0}]
