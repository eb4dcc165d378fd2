# Macro input pins of a database

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Write instance, pin, net and box in um, one pin a line
set out [open $::env(PINS_OUT) w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
        set box [$iterm getBBox]
        puts $out [join [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]]
    }
}
close $out
puts "macro_pins: wrote $::env(PINS_OUT)"
