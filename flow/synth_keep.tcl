# ----------------------------------------------------------------------
#  synth_keep.tcl    keep per-bank SRAM read port registers apart
# ----------------------------------------------------------------------

# The packer and the scheduler load the same address and select into
# each bank's register. Left alone, Yosys merges them into one flop that
# drives four banks across the die, so each copy is split to single bits
# and kept. The count guards against a renamed port matching nothing.
set bank_ports {}
foreach module {teak_packer* teak_scheduler*} {
    foreach port {read_address read_select_n} {
        lappend bank_ports $module/w:$port %ci1:+\[Q\] $module/c:* %i
    }
}
yosys select -set bank_registers {*}$bank_ports
yosys select -assert-count 10 @bank_registers
yosys simplemap @bank_registers

yosys select -set bank_registers {*}$bank_ports
yosys select -assert-count 80 @bank_registers
yosys setattr -set keep 1 @bank_registers
