# Liberty views of one corner

# The caller sets corner (slow, typ or fast) and platform.
set kit_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set memories slow_1p08V_125C
  }
  typ {
    set cells typ_1p20V_25C
    set pads typ_1p2V_3p3V_25C
    set memories typ_1p20V_25C
  }
  fast {
    set cells fast_1p32V_m40C
    set pads fast_1p32V_3p6V_m40C
    set memories fast_1p32V_m55C
  }
  default {
    error "no views for corner $corner"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit_libraries/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_libraries/sg13g2_sram/lib/${macro}_$memories.lib
}
