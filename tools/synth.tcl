lassign $argv top rtl_list sdc out_dir threads
set macro_libs [lrange $argv 5 end]
set_thread_count $threads

# slow corner libraries
# LVT comes first, so it gives the flops and the time unit; RVT is read for the clock gate wrapper
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {vt tag} {LVT L SLVT SL RVT R} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach lib $macro_libs {
  read_liberty $lib
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

# cells
# only flops with a scan twin are used, and clock gates come from the wrapper alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay by name and polarity for the register check and equivalence, and a choice whose
# arms agree becomes gates where that keeps x from power-up off the outputs in gate simulation
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

set rtl_files {}
foreach line [split [read [open $rtl_list]] "\n"] {
  if {[string trim $line] ne ""} {
    lappend rtl_files [string trim $line]
  }
}
# hardened blocks below this level stay instances
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top {*}$rtl_files
link_design $top

# clock gate wrappers stay, also where their enable is constant, and so do the reset
# synchronizers' bypass cells, which a mux of synthesis would widen by a consensus term
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
set bypass [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R"]
set bypass_inverters [get_cells -hierarchical -filter "ref_name =~ INVx1_ASAP7_75t_R"]
if {[llength $bypass]} {
  set_dont_touch $bypass
  set_dont_touch $bypass_inverters
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
