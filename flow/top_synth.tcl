yosys -import

# HARDENED PARTITION
# Only the partition's ports are read, so it stays one cell that the top places from its abstract.
foreach file $::env(TOP_BLACKBOX_FILES) {
    read_verilog -sv -lib $file
}

source flow/synth.tcl
