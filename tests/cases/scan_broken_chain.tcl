# Bad input for scripts/scan_shift.sh: one flop in the middle of the slice's chain 0 bypassed, so
# the chain is one element shorter than its report says.
source flow/scan_chains.tcl
read_db $::env(CASE_DB)
set flops [trace_scan_chain 0]
set bypassed [lindex $flops 1000]
set next [lindex $flops 1001]
set si [$next findITerm SI]
$si disconnect
$si connect [[$bypassed findITerm SI] getNet]
puts "bypassed [$bypassed getName] in chain 0 of [llength $flops] flops"
write_db $::env(CASE_OUT)
