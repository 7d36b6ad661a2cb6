# ============================================================================
# floorplan_misoriented.def : partition macros with one coherent SRAM flipped
# ============================================================================
# The coherent SRAM of lane 1 stands in MX (pins up) on the north edge, where
# the plan has R0. The floorplan check must fail its macro item on this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npd_corr ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1420000 960000 ) ;

COMPONENTS 4 ;
    - g_lane\[0\].u_lane.g_bank\[0\].u_coherent.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
      + FIXED ( 20160 720090 ) N ;
    - g_lane\[1\].u_lane.g_bank\[0\].u_coherent.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
      + FIXED ( 714240 720090 ) FS ;
    - g_lane\[0\].u_lane.g_bank\[0\].u_noncoherent.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
      + FIXED ( 20160 20160 ) FS ;
    - g_lane\[1\].u_lane.g_bank\[0\].u_noncoherent.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
      + FIXED ( 714240 20160 ) FS ;
END COMPONENTS

END DESIGN
