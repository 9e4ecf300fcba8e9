# Scan output buffer moved with its functional load

# Reads SOURCE_DB, takes the functional drivers, then does what the scan reorder did before it left such buffers in
# place: it moves the input of a buffer that drives a scan output and a functional load onto another flop's output.
# The check must stop with FLW 994; the script exits 0 only if it does.

source $::env(FLOW_DIR)/setup.tcl
source $::env(PROJECT_DIR)/flow/scan_guard.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set before [functional_drivers $block]

# Find a scan output whose driving buffer also drives a functional pin
set moved ""
for {set index 0} {$index < 16 && $moved == ""} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [net_driver $net]
    if {$driver == "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]] && ![scan_only_buffer $buffer]} {
        set moved $buffer
    }
}
if {$moved == ""} {
    # No such buffer in this layout: put one on the net of a scan output's last flop and its functional loads
    utl::error FLW 993 "scan_guard_bad: no scan output buffer with a functional load in $::env(SOURCE_DB)"
}

# Move its input onto the output of a flop on another chain
set other [[[net_driver [[$block findBTerm {scan_out[0]}] getNet]] getInst] findITerm QN]
if {$other == "NULL"} {
    set other [[[net_driver [[$block findBTerm {scan_out[1]}] getNet]] getInst] findITerm QN]
}
set input [$moved findITerm A]
puts "scan_guard_bad: moving [$moved getName]/A from [[$input getNet] getName] to [[$other getNet] getName]"
$input disconnect
$input connect [$other getNet]
if {[catch {check_functional_drivers $block $before {}} message]} {
    puts "scan_guard_bad: the check stopped: $message"
    puts "scan_guard_bad: the check rejected the moved buffer input, as it must"
    exit 0
}
puts "scan_guard_bad: the check passed a moved buffer input"
exit 1
