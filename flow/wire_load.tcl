# Calibrated wire load of both levels

# Read the kit's wire parasitics, scaled for each corner
# Against the routed extraction, the kit's figures gave nets over 50 fF 1.27 to 1.36 times less wire capacitance at
# the slow corner, whose extraction adds 12%, so repair before routing saw too light a load on the long nets. The
# top's nets gave the figures, and the partition, on the same layers, takes them too.
# The slow corner's capacitance is raised by 1.3 and the fast corner's lowered by 0.88, as its extraction does.
proc read_wire_parasitics {} {
    global platform_dir wire_cap_scale
    set source [open $platform_dir/setRC.tcl]
    set lines [split [read $source] "\n"]
    close $source
    set count 0
    foreach line $lines {
        if {![regexp {^set_(layer|wire)_rc\s+(.*)$} $line -> kind arguments]} continue
        if {[regexp -- {-via\s} $arguments]} {
            set_layer_rc {*}$arguments
            continue
        }
        foreach corner {slow fast} {
            set scaled $arguments
            if {[regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]} {
                set value [expr {$capacitance * [dict get $wire_cap_scale $corner]}]
                regsub -- {-capacitance\s+\S+} $arguments "-capacitance $value" scaled
            }
            set_${kind}_rc {*}$scaled -corner $corner
        }
        incr count
    }
    if {$count < 6} { error "setRC.tcl gave only $count wire parasitics" }
}
