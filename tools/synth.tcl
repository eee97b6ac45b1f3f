# Synthesis of one level

# Read the run's settings from the environment
set design $::env(DESIGN)
set file_list $::env(FILE_LIST)
set sdc_file $::env(SDC_FILE)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, LVT ahead of RVT
# LVT carries the flops and the paths that need speed at 0.63 V, RVT the rest at lower leakage. SLVT is left
# out here and kept for repair after layout, to stay well inside the SLVT share of the specification.
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read macros and hardened blocks last
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib $block_libs {
  read_liberty $lib
}

# Read the layout views for wire estimates
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef $block_lefs {
  read_lef $lef
}

# Bar cells that layout or scan can't take
# Tiny cells crowd the pins, scan flops and lockup latches are put in during layout, and DFFHQx4 has no scan twin.
# The full adder is barred because it is slower at 0.63 V than the XOR gates that the CRC and syndrome trees get
# without it. Clock gating stays off, so the only clock gates are those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* FAx1*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as written
# Registers keep their names and polarity, and equal or constant ones stay, so that equivalence and the
# sign-off netlist comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources from the file list
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    foreach one [split [string trimright $folder +] +] { lappend includes $one }
  } elseif {[regexp {^-I\s*(.*)$} $line -> folder]} {
    lappend includes $folder
  } elseif {![file exists $line] && [file exists [file join $list_dir $line]]} {
    lappend sources [file join $list_dir $line]
  } else {
    lappend sources $line
  }
}
close $handle
set read_options [list -top $design]
foreach folder $includes { lappend read_options -include $folder }
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
link_design $design

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize with stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
puts "synthesis of $design written to $out_dir/synth.v"
