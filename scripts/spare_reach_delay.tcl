# Delay that a metal-only fix adds by running a net out to a spare and back
#
# Run with OpenSTA: sta -no_init -no_splash -exit scripts/spare_reach_delay.tcl
# (environment: PDK_ROOT, FLOW_HOME; SPARE_REACH_OUT names the report, default
# build/spare_reach_delay.txt).
#
# A fix that inserts a spare into an existing net adds a wire from the net to
# the spare and one back, up to twice the measured reach. For each spare
# driver and wire length this prints the delay from the driver's input through
# the wire and one sink to the sink's output (a sg13g2_nand2_1, whose delay the
# wire's slew lengthens), and its rise over the same driver beside its sink
# (length 0), at the slow corner. The wire is on Metal2, Metal3 or Metal4
# alone or on the kit's mean signal wire, from the kit's setRC.tcl, its
# capacitance raised by the flow's slow-corner scale (1.3, flow/wire_load.tcl),
# as a ladder of 20 segments. The driver's input slews at 0.2 ns.

set pdk $::env(PDK_ROOT)/ihp-sg13g2
set lib $pdk/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set cap_scale 1.3
set segments 20
set drivers {sg13g2_nand2_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_buf_8}
set lengths {0 100 200 300 400 500 600 700 800 900 1000}
if {[info exists ::env(SPARE_REACH_OUT)]} {
    set out_file $::env(SPARE_REACH_OUT)
} else {
    set out_file build/spare_reach_delay.txt
}

# Wire parasitics per um (kOhm, pF) from the kit's setRC.tcl
set source [open $rc_file]
set rc_text [read $source]
close $source
set wires {}
foreach layer {Metal2 Metal3 Metal4} {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> r c]} {
        error "setRC.tcl gives no parasitics for $layer"
    }
    lappend wires $layer $r [expr {$c * $cap_scale}]
}
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "setRC.tcl gives no signal wire parasitics"
}
lappend wires signal $r [expr {$c * $cap_scale}]

# One driver, wire and sink for each case, all in one netlist
file mkdir [file dirname $out_file]
set netlist [file rootname $out_file].v
set spef [file rootname $out_file].spef
set cases {}
set v [open $netlist w]
puts $v "module reach(a, y);\n  input a;\n  output \[[expr {[llength $drivers] * [llength $wires] / 3 * [llength $lengths] - 1}]:0\] y;"
set index 0
foreach driver $drivers {
    set out_pin [expr {[string match *buf* $driver] ? "X" : "Y"}]
    set in_pins [expr {[string match *nand2* $driver] ? {A B} : {A}}]
    foreach {layer r c} $wires {
        foreach length $lengths {
            set net w$index
            puts $v "  wire $net;"
            set connections {}
            foreach pin $in_pins { lappend connections ".$pin\(a\)" }
            lappend connections ".$out_pin\($net\)"
            puts $v "  $driver d$index ([join $connections {, }]);"
            puts $v "  sg13g2_nand2_1 s$index (.A($net), .B(a), .Y(y\[$index\]));"
            lappend cases [list $index $driver $out_pin $layer $r $c $length]
            incr index
        }
    }
}
puts $v "endmodule"
close $v

# The wire of each case as a ladder of equal segments
set p [open $spef w]
puts $p "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"spare_reach_delay\"\n*VERSION \"1\""
puts $p "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $p "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach case $cases {
    lassign $case index driver out_pin layer r c length
    set total_c [expr {$c * $length}]
    puts $p "*D_NET w$index $total_c\n*CONN\n*I d$index:$out_pin O\n*I s$index:A I\n*CAP"
    set n 1
    for {set k 1} {$k <= $segments} {incr k} {
        puts $p "$n w$index:$k [expr {$total_c / $segments}]"
        incr n
    }
    puts $p "*RES"
    set n 1
    set seg_r [expr {$r * $length / $segments}]
    if {$seg_r <= 0} { set seg_r 1e-6 }
    puts $p "$n d$index:$out_pin w$index:1 $seg_r"
    for {set k 1} {$k < $segments} {incr k} {
        incr n
        puts $p "$n w$index:$k w$index:[expr {$k + 1}] $seg_r"
    }
    incr n
    puts $p "$n w$index:$segments s$index:A 1e-6"
    puts $p "*END\n"
}
close $p

read_liberty $lib
read_verilog $netlist
link_design reach
read_spef $spef
set period 10.0
create_clock -name virtual -period $period
set_input_delay 0 -clock virtual [get_ports a]
set_output_delay 0 -clock virtual [get_ports y*]
set_input_transition 0.2 [get_ports a]
set_load 0.005 [get_ports y*]

# Delay from the driver's input to the sink's output, the later edge
proc case_delay {index} {
    global period
    set ends [find_timing_paths -to [get_ports "y\[$index\]"] -path_delay max]
    if {[llength $ends] != 1} { error "no path to y\[$index\]" }
    return [expr {$period - [get_property [lindex $ends 0] slack]}]
}

set out [open $out_file w]
puts $out "# spare_reach_delay: slow corner (sg13g2_stdcell_slow_1p08V_125C), wire capacitance x $cap_scale"
puts $out [format "%-16s %-7s %7s %9s %9s" driver wire "um" "delay_ns" "added_ns"]
set base {}
foreach case $cases {
    lassign $case index driver out_pin layer r c length
    set delay [case_delay $index]
    if {$length == 0} { dict set base $driver,$layer $delay }
    set added [expr {$delay - [dict get $base $driver,$layer]}]
    puts $out [format "%-16s %-7s %7d %9.3f %9.3f" $driver $layer $length $delay $added]
}
close $out
puts "spare_reach_delay: wrote $out_file ([llength $cases] cases)"
