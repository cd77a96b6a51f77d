# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# The first flavour gives the flops and clock buffers. Synthesis maps to RVT and LVT, as the
# partitions do, and SLVT is left to timing repair.
set vt_list {RVT LVT SLVT}
set synth_vts {RVT LVT}

set cell_lefs {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc corner_libs {corner {vts ""}} {
  global lib_dir vt_list
  if {$vts eq ""} { set vts $vt_list }
  set files {}
  foreach vt $vts {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]
  }
  return [lsearch -all -inline -not -regexp $files {DFFHQN[HV]|_FAKE|250407}]
}

# MACROS
set sram_master fakeram7_2048x39
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
set partitions {qr_engine detector_lane}

# Kit cells the tools may not pick: the platform's thin cells, scan and gating cells, and
# DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SCAN
# Every flop is swapped for the SDFH of the same drive and flavour after the floorplan, and
# stitched by location after global placement. Chains 0 to 19 run through the partitions, 20 to
# 22 through the top's clk flops and 23 through its pclk flops.
set scan_twins [dict create]
foreach drive {1 2 3} {
  foreach vt $vt_list {
    set tag [string map {VT ""} $vt]
    dict set scan_twins DFFHQNx${drive}_ASAP7_75t_$tag SDFHx${drive}_ASAP7_75t_$tag
  }
}
set scan_groups {{clk 20 3} {pclk 23 1}}
set sync_first_stage {(^|[./])meta(\[[0-9]+\])?(_reg|\$_[A-Z0-9_]+)?$}

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
