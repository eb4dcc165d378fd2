# Gated flops as enabled flops
yosys -import
yosys cd l2p_bank

set taken u_clock_gate.u_cell.taken
set gate u_clock_gate.gate

# Collect the cells that the gated clock drives
select -set gated w:$taken %co1:+\[CLK\] t:* %i
select -assert-min 1 @gated
select -assert-none @gated t:\$dff %d

# Clock each of them from the free clock, enabled by the gate input
chtype -set \$dffe @gated
setparam -set EN_POLARITY 1 @gated
set listed [tee -q -s result.string select -list @gated]
set count 0
foreach line [split $listed "\n"] {
    set cell [string trim $line]
    if {$cell eq ""} {
        continue
    }
    regsub {^l2p_bank/} $cell {} cell
    connect -port $cell EN $gate
    connect -port $cell CLK clk
    incr count
}
puts "gate proof: $count flops moved from the gated clock to clk, enabled by $gate"

# Check that the gated clock drives nothing now
select -assert-none w:$taken %co1:+\[CLK\] t:* %i
yosys cd ..
