# ------------------------------------------------------------------------------
# utilization_overfull.def    Core too small for the chip's SRAMs
# ------------------------------------------------------------------------------

# The eleven SRAMs alone cover 137% of this core less the keep-out, so the
# utilization check must fail on it.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 100000 100000 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100000 896220 FS DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
  - bank_0 RM_IHPSG13_1P_512x32_c2_bm_bist ;
  - bank_1 RM_IHPSG13_1P_512x32_c2_bm_bist ;
  - bank_2 RM_IHPSG13_1P_512x32_c2_bm_bist ;
  - bank_3 RM_IHPSG13_1P_512x32_c2_bm_bist ;
  - table_0 RM_IHPSG13_1P_512x32_c2_bm_bist ;
  - table_1 RM_IHPSG13_1P_512x32_c2_bm_bist ;
  - map_0 RM_IHPSG13_1P_512x16_c2_bm_bist ;
  - map_1 RM_IHPSG13_1P_512x16_c2_bm_bist ;
  - map_2 RM_IHPSG13_1P_512x16_c2_bm_bist ;
  - map_3 RM_IHPSG13_1P_512x16_c2_bm_bist ;
  - mirror RM_IHPSG13_1P_256x64_c2_bm_bist ;
  - flop_0 sg13g2_sdfrbpq_1 ;
  - flop_1 sg13g2_sdfrbpq_1 ;
  - buffer_0 sg13g2_buf_2 ;
END COMPONENTS
END DESIGN
