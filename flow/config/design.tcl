# Design settings shared by the stages

set macro_master fakeregfile_64x64
set site_name asap7sc7p5t

# Cells that repairs and the tree builder may not add. The scan flops and
# clock gates come only from the netlist and the scan swap, DFFHQx4 has no
# scan twin, and the 1p and xp33 sizes crowd the pins. HB1xp67, the
# weakest delay cell, left scan enable nets at 300 ps where hold repair
# put it in front of long wires.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp33_ASAP7_75t_* HB1xp67_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}

# Cells that no repair adds once the tree is built. Hold repair built
# chains of these short delays, where the longer delay cells need fewer
# cells for the same padding.
set hold_dont_use {BUFx2_ASAP7_75t_* HB2xp67_ASAP7_75t_*}

# The platform gives the grid layers no resistance, which stops the drop
# analysis; these are the extraction rules' values in kohm per micron.
set grid_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# The technology LEF gives the cuts no resistance either. The open extractor
# takes these, in ohms a cut: the platform's via values for estimates, with
# V9 as V8.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Supplies
set power_net VDD
set ground_net VSS

# Flops that the scan swap replaces, with their scan twins
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
