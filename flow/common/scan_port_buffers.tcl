# Buffers at the scan ports

# The flow buffers its ports before global placement, when the RTL's scan
# ports are still unread inputs and tied outputs, so the stitched chains
# would meet their ports with no buffer. Each scan port gets one here,
# placed at its pin; detailed placement legalizes it.
set ::langur_port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$::langur_port_buffer_master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_L master"
}

proc langur_buffer_port {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "[$bterm getName] has no net"
    }
    set port [$bterm getName]
    set base [string map {[ _ ] {}} $port]
    set location [$bterm getFirstPinLocation]
    if {[lindex $location 0] == 0} {
        error "$port has no pin"
    }
    set buffer [odb::dbInst_create $block $::langur_port_buffer_master "scan_port_buffer_$base"]
    $buffer setLocation [lindex $location 1] [lindex $location 2]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "scan_port_${base}_buffered"]
    if {[$bterm getIoType] eq "INPUT"} {
        # Port, buffer, then every load the port drove
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # Every driver and load of the port's net, buffer, then the port
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
}

set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} {
        langur_buffer_port [ord::get_db_block] $bterm
        incr count
    }
}
if {$count == 0} {
    error "no scan ports to buffer"
}
puts "Buffered $count scan ports"
