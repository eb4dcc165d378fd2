# Setup slack by register family
#
# Run with OpenSTA: sta -no_init -no_splash -exit scripts/endpoint_slack.tcl
# Environment: SLACK_LIBS (Liberty files), SLACK_NETLIST, SLACK_TOP,
# SLACK_SPEF, SLACK_SDC, SLACK_OUT (report file). A family is a register's
# instance name without its bit index, so that a fix's reach can be set
# against the slack of the paths that it may touch.

foreach name {SLACK_LIBS SLACK_NETLIST SLACK_TOP SLACK_SPEF SLACK_SDC SLACK_OUT} {
    if {![info exists ::env($name)]} { error "endpoint_slack: $name is not set" }
}

# Read the routed level
foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
read_spef $::env(SLACK_SPEF)
read_sdc $::env(SLACK_SDC)

# Collect the worst slack of each family
set families {}
set count 0
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    regsub {/[^/]+$} [get_full_name $pin] {} inst
    regsub {\$.*$} $inst {} family
    regsub -all {\\?\[[0-9]+\\?\]} $family {[*]} family
    if {![dict exists $families $family] || $slack < [lindex [dict get $families $family] 0]} {
        dict set families $family [list $slack [get_full_name $pin]]
    }
    incr count
}
if {$count == 0} { error "endpoint_slack: no timed register input" }

# Write the families, tightest first
set rows {}
dict for {family entry} $families { lappend rows [list $family {*}$entry] }
set out [open $::env(SLACK_OUT) w]
puts $out "# endpoint_slack: $::env(SLACK_TOP), [file tail $::env(SLACK_SPEF)], $count register inputs in [llength $rows] families"
puts $out [format "%9s  %-48s %s" slack_ns family worst_pin]
foreach row [lsort -real -index 1 $rows] {
    lassign $row family slack pin
    puts $out [format "%9.3f  %-48s %s" $slack $family $pin]
}
close $out
puts "endpoint_slack: wrote $::env(SLACK_OUT) ([llength $rows] families)"
