# Registers of the mutant copy fed from the patched copy
yosys -import

# Feed each cut register input of the miter from the patched copy's register
# Both copies then read the same register values, and each mutant register
# holds the next value that its own logic computed, which the miter compares
# with the patched register's. While these compares hold, two whole copies
# started in one state would hold equal registers, so the ports compared here
# are the ports of the two whole copies.
set inputs [tee -q -s result.string select -list miter/i:in_*.i]
set count 0
foreach line [split $inputs "\n"] {
    set input [string trim $line]
    if {$input eq ""} {
        continue
    }
    regsub {^miter/} $input {} input
    regexp {^in_(.*)\.i$} $input -> register
    regsub -all {([][])} $input {\\\1} pattern
    delete -input miter/w:$pattern
    connect -set $input gold_$register miter
    incr count
}
select -assert-none miter/i:in_*.i
if {$count == 0} {
    error "eco proof: no cut register found in the miter"
}
puts "eco proof: $count registers of the mutant copy fed from the patched copy"
