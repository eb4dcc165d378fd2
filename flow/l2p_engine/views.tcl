# l2p_engine views

source flow/wire_load.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set park_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_abstract $::env(BANK_ABSTRACT)
set build_dir $::env(ENGINE_BUILD)
set func_sdc constraints/l2p_engine_func.sdc

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/$park_sram.lef \
    $bank_abstract/l2p_bank.lef]

# Copy the park SRAM view with its output limit in picofarads
# The kit's view gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is 1 pF, which the resizer reads
# as a limit no net can meet. The copy states the same 64 fF in the library's unit. The slow copy also takes the
# typical corner's input slew limit (0.476 ns for 0.5952), which the flow does not load and the first sign-off
# found two SRAM inputs over.
proc sram_view {name} {
    global platform_dir build_dir
    file mkdir $build_dir/views
    set source [open $platform_dir/lib/$name.lib]
    set text [read $source]
    close $source
    if {![regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text]} {
        error "$name.lib has no A_DOUT limit to restate"
    }
    if {[string match *_slow_* $name] && ![regsub -all {max_transition\s*:\s*"0.5952"} $text {max_transition : 0.476} text]} {
        error "$name.lib has no input slew limit to tighten"
    }
    set copy [open $build_dir/views/$name.lib w]
    puts -nonewline $copy $text
    close $copy
    return $build_dir/views/$name.lib
}

# Read Liberty at both corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow [sram_view ${park_sram}_slow_1p08V_125C]
read_liberty -corner slow $bank_abstract/l2p_bank_slow.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast [sram_view ${park_sram}_fast_1p32V_m55C]
read_liberty -corner fast $bank_abstract/l2p_bank_fast.lib

