# roe_analyzer synthesis

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first for the time unit and so that the flops,
# clock gates and clock muxes come from LVT alone. RVT and SLVT give only
# combinational cells.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM views last, since they are in ns
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# wires of the process
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef

# Keep out the platform's barred cells, the scan flops (swapped in after the
# floorplan) and DFFHQx4 and DFFLQx4, which have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL as written, in its own polarity, so that the
# sign-off register check and eqcheck pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read the design
read_rtl -top $::env(SYNTH_TOP) -parameter POWER_LANES=$::env(POWER_LANES) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize -stages $out_dir/stages

# report
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -group_path_count 20 > $out_dir/paths.rpt

# write
write_netlist $::env(SYNTH_NETLIST)
