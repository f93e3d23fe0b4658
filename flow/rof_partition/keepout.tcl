# Partition keep-outs

source $::env(ROF_ROOT)/flow/lib/macros.tcl

# Keep cells out of a halo around every SRAM
# The stock macro placer counts blockages as taken area, so they are made only after its stage.
set halo $::env(ROF_MACRO_HALO_UM)
foreach sram [rof_macros RM_IHPSG13_2P_512x32_c2_bm_bist 4] {
  rof_macro_keepout $sram $halo
}
cut_rows -halo_width_x $halo -halo_width_y $halo
