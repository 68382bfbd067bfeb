# ============================================================================
# synth.tcl    Yosys synthesis of one level to ASAP7 cells
# ============================================================================
yosys -import

set design     $::env(DESIGN)
set out_dir    $::env(LEVEL_DIR)
set libs       [concat $::env(LIBS_WC) $::env(MACRO_LIBS)]
set dont_use   {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
set liberty_args {}
foreach lib $::env(LIBS_WC) {
    lappend liberty_args -liberty $lib
}

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Elaboration
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --compat=vcs]
foreach param $::env(TOP_PARAMS) {
    lappend slang_args -G $param
}
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# A hardened block is instantiated with its defaults, so the netlist names no
# parameter on it, which the timers could not read.
foreach module $::env(BLACKBOXES) {
    foreach param $::env(BLACKBOX_PARAMS) {
        setparam -unset $param t:$module
    }
}

# Coarse synthesis
# Booth multipliers and Kogge-Stone carry chains keep the tracker's
# 17x17 products inside one 1.25 ns stage.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $design -booth -extra-map $extra_map -run :fine

# Clock gates
# opt_dff folds the constant branch of an enabled register into a
# synchronous reset, and clockgate skips such flops, so the resets are
# unmapped and the enables found again first. clockgate counts cells, so the
# flops are split into bits ahead of it. The test enable is tied low here
# and joined to scan_en by the scan script after floorplan.
dffunmap -srst-only
opt_dff -nosdff
techmap t:\$dff t:\$dffe
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

synth -top $design -booth -extra-map $extra_map -run fine:
chformal -remove
delete t:\$print
opt -purge

# Flops
# Register names are kept so that equivalence proofs can pair them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex $::env(LIBS_WC) [lsearch -glob $::env(LIBS_WC) *SEQ*]] {*}$dont_use
opt

# Logic
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports and netlist
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
