# ASAP7 kit paths and cell choices, shared by Yosys and OpenROAD

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir build/kit

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set sram_lef $kit_dir/lef/fakeram_256x128.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Liberty of one corner for a list of threshold flavours (L, R, SL)
proc kit_liberty {corner flavours} {
  set files {}
  foreach vt $flavours {
    foreach {group stamp} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib
    }
  }
  return $files
}

proc kit_cell_lefs {flavours} {
  set files {}
  foreach vt $flavours {
    lappend files $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# The SRAM ships a typical view only, so it serves every corner.
set sram_lib $kit_lib_dir/fakeram_256x128.lib

# Cells kept out of mapping and repair. The xp sizes are the platform's choice for
# routability. Only DFFHQNx1 has a scan twin (SDFHx1), so every other flop is barred.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set tap_cell_pattern TAPCELL_ASAP7_75t_
set tie_high TIEHIx1_ASAP7_75t_
set tie_low TIELOx1_ASAP7_75t_
set scan_flop SDFHx1_ASAP7_75t_
set plain_flop DFFHQNx1_ASAP7_75t_
