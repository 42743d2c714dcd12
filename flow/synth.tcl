# Yosys synthesis of one level, flat, mapped for speed at the slow corner
yosys -import

set level   $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cell and macro views
foreach tag {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -lib [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -lib $lib_dir/$macro.lib
}

# RTL, read as SystemVerilog so that simulation assertions parse and can be dropped
set sources {}
foreach path [lsort [glob rtl/*.v]] {
    set name [file tail $path]
    if {$name eq "rxeq_clock_gate.v"} {
        continue
    }
    if {$level eq "rxeq_top" && ([string match rxeq_ch_* $name] || $name eq "rxeq_channel.v")} {
        continue
    }
    lappend sources $path
}
lappend sources flow/cells/rxeq_clock_gate.v
read_verilog -defer -sv -I rtl {*}$sources

# The channel is hardened on its own, so the top sees only its ports
if {$level eq "rxeq_top"} {
    read_verilog -lib -I rtl rtl/rxeq_channel.v
}
hierarchy -check -top $level

# Coarse synthesis, flat
synth -top $level -flatten -run :fine
chformal -remove
opt -purge

# Readable register names (one bit per flop)
simplemap t:*dff*
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Each RTL file is mapped on its own, so that every cell keeps its module
foreach path $sources {
    set module [file rootname [file tail $path]]
    select -set before $level/t:*
    techmap -map +/techmap.v -map +/choices/kogge-stone.v $level/a:src=$path:*
    setattr -set rxeq_module "\"$module\"" $level/a:src=$path:* $level/t:* @before %d %u
}
techmap -map +/techmap.v -map +/choices/kogge-stone.v
setattr -set rxeq_module "\"$level\"" $level/t:* $level/a:rxeq_module %d
opt -fast -purge

# Flops only to cells with a scan twin
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge
setundef -zero
setattr -set rxeq_module "\"$level\"" $level/t:* $level/a:rxeq_module %d

# Combinational mapping for delay
set map_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend map_libs -liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz] 0]
}
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

set abc_delay [expr {[info exists ::env(ABC_DELAY)] ? $::env(ABC_DELAY) : 650}]
set modules [lsort -unique [lmap path $sources {file rootname [file tail $path]}]]
foreach module $modules {
    set selection "$level/a:rxeq_module=$module"
    abc -D $abc_delay -constr $constraints {*}$map_libs {*}$dont_use_args $selection
    setattr -set rxeq_module "\"$module\"" $level/t:* $level/a:rxeq_module %d
}

# Ties, buffers and clean-up
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
tee -o $reports/synth_stat.txt stat -liberty $seq_lib
write_json $results/synth.json
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v
