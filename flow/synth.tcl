yosys -import
source flow/platform.tcl
source $::env(SETTINGS)

set out $::env(BUILD_DIR)
set threads $::env(THREADS)
set libs [cell_libs $vt_flavours SS]

set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
set macro_liberty {}
foreach lib [macro_libs $macro_masters] {
  lappend macro_liberty -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat $libs [macro_libs [concat $macro_masters $black_box_macros]]] {
  read_liberty -lib -overwrite $lib
}

# elaborate
set black_box_args {}
foreach module $black_boxes {
  lappend black_box_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --threads $threads --top $design {*}$black_box_args {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
hierarchy -check -top $design
chformal -remove
delete {t:$print}

# generic synthesis
synth -top $design -flatten -booth -noabc -extra-map $adder_lookahead
opt_clean -purge

# registers are named after the signals they drive so that equivalence matches them by name
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}
dfflibmap -liberty [sequential_lib [lindex $vt_flavours 0] SS] {*}$dont_use
opt

# technology mapping
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [cell_name BUFx2 [lindex $vt_flavours 0]]"
puts $file "set_load 3.898"
close $file
abc -script $abc_script {*}$liberty {*}$dont_use -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell [cell_name TIEHIx1 [lindex $vt_flavours 0]] H -locell [cell_name TIELOx1 [lindex $vt_flavours 0]] L
insbuf -buf [cell_name BUFx2 [lindex $vt_flavours 0]] A Y
check -assert -mapped

# netlist and cell count
tee -o $out/reports/1_synth_stat.txt stat {*}$liberty {*}$macro_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
