# Synthesis: RTL to a mapped netlist at the slow corner
yosys -import

source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
set out_dir $::env(OUT_DIR)
set libs [concat [corner_libs SS $vt_list] [macro_libs]]
if {![info exists synth_vt_list]} {
    set synth_vt_list $vt_list
}
set mapping_libs [concat [corner_libs SS $synth_vt_list] [macro_libs]]
set primary_vt [vt_suffix [lindex $vt_list 0]]

# Kit cells and SRAMs as black boxes
foreach lib $libs {
    read_liberty -lib -ignore_miss_func $lib
}

# RTL
# The SRAM models are for simulation only. Synthesis takes the macros from
# their Liberty, so slang must not see a second definition.
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module [concat $macro_masters $black_boxes] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# slang gives a black box's local parameters and genvars to its instances,
# and OpenSTA rejects parameters on a cell that has a Liberty view
foreach box $black_boxes {
    foreach name $black_box_parameters {
        setparam -unset $name t:$box
    }
}

# Coarse synthesis, keeping the larger units as modules
# The hierarchy cost counts black boxes in NAND2 areas.
# -nordff keeps registers out of ROM read ports. Otherwise each round
# register is merged into its S-box table and the round-key mux lands in
# series with the S-box.
set nand2_area 0.08748
synth -top $design -nordff -run :fine
foreach box [tee -q -s result.string select -list-mod =A:area] {
    set area [rtlil::get_attr -mod -string $box area]
    rtlil::set_attr -mod -uint $box gate_cost_equivalent [expr {max(1, int($area / $nand2_area))}]
}
foreach box $black_boxes {
    rtlil::set_attr -mod -uint $box gate_cost_equivalent 1
}
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -top $design -nordff -flatten -run coarse:fine
synth -top $design -nordff -run fine: -noabc
opt -purge

# Registers with an enable keep a feedback mux rather than a clock gate. The
# tree builder balanced the subtrees under about 140 inferred gates only to
# within 80 ps at SS, which cost thousands of hold buffers and the gates'
# own enable timing.

# Registers keep the names of the nets that they drive
yosys rename -wire {t:$_*DFF*}

# Flip-flops from the first Vt only, so the scan swap finds one family
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping for delay
# The driver and load below stand for a typical fanout inside the block.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $file "set_load 3.9"
close $file
set lib_args {}
foreach lib $mapping_libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Clean-up, ties and buffers on feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge

# Reports and netlist
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
