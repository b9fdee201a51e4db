yosys -import

# ABC reads the Liberty itself. With Yosys's on-disk cache of the merged library, the run that
# writes the cache mapped the same logic to a netlist in another order than the runs that read
# it, so the netlist hung on the state of /tmp (review F32).
libcache -scl -disable

set top $::env(DESIGN)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

# LIBRARIES
# Mapping uses the slow corner, where the targets are set.
set cell_lib $::env(CELL_LIB_SLOW)
set macro_libs $::env(MACRO_LIBS_SLOW)
read_liberty -lib $cell_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# READ
foreach file $::env(RTL_FILES) {
    read_verilog -sv $file
}
hierarchy -check -top $top

# COARSE SYNTHESIS
synth -top $top -run :fine

# Units kept apart are mapped one at a time, which gave ABC shorter paths than a flat run.
foreach module $::env(SYNTH_KEEP_MODULES) {
    select -assert-mod-count 1 $module
    setattr -mod -set keep_hierarchy 1 $module
}
synth -flatten -top $top -run coarse:fine

# FINE SYNTHESIS
synth -top $top -run fine:
opt -purge

# CLOCK GATES
# Registers that share an enable of eight or more get one gate. The test enable is
# tied low here and joined to scan_en when the chains are stitched.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# Registers keep their RTL names, which the equivalence proofs match on.
# splitnets adds the new one-bit wires in the order of the old wires' memory addresses, which
# hang on how the process was started, and that order reached ABC's input and insbuf's buffer
# names. sort puts the module's objects back in name order after every splitnets
# (runs/repeat_1.rst).
splitnets
sort
yosys rename -wire t:*DFF*

# FLIP-FLOPS
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# ORFS's area script maps for delay (map -B 0.9 with sizing) and gave faster logic here than its
# speed script.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $handle "set_load $::env(SYNTH_ABC_LOAD)"
close $handle
abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D [expr {round($::env(CLOCK_PERIOD) * 1000)}]

splitnets
sort
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# CHECKS
tee -o $reports/synth_check.txt check
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# REPORTS
set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs

# The floorplan removes the ABC buffers again, so the size is counted without them.
flatten
delete t:sg13g2_buf_*
tee -o $reports/synth_stat_unbuffered.txt stat {*}$stat_libs
